Adrift-DEMAP interface
======================

This page gives everything that is seen at the ports and registers of the top
level ``demap``. The behaviour behind it is in *Adrift-DEMAP specification*.

Ports
-----

=================================  ===  =====  =========  ==========================================
port                               dir  width  clock      use
=================================  ===  =====  =========  ==========================================
clk_core                           in   1                 datapath clock, 1.05 GHz
clk_reg                            in   1                 register clock, 200 MHz
rst_core_n                         in   1      async      core reset, active low
rst_reg_n                          in   1      async      register reset, active low
smp_i0 .. smp_i3                   in   32     clk_core   I samples of chains 0 to 3
smp_q0 .. smp_q3                   in   32     clk_core   Q samples of chains 0 to 3
smp_tag                            in   12     clk_core   transfer tag
smp_valid                          in   1      clk_core   transfer valid, no ready
llr_data                           out  128    clk_core   LLRs of two REs
llr_tag                            out  16     clk_core   rebuilt tag
llr_valid                          out  1      clk_core   LLR transfer valid
llr_ready                          in   1      clk_core   framer ready
reg_req                            in   1      clk_reg    register request
reg_we                             in   1      clk_reg    write when high
reg_addr                           in   16     clk_reg    register number
reg_wdata                          in   32     clk_reg    write data
reg_rdata                          out  32     clk_reg    read data
reg_ack                            out  1      clk_reg    acknowledge
scan_en                            in   1                 scan shift enable
scan_in                            in   9                 chains 0 to 7 on clk_core, 8 on clk_reg
scan_out                           out  9                 tied low until the chains are stitched
=================================  ===  =====  =========  ==========================================

Samples
-------

Bits ``[15:0]`` of ``smp_i<c>`` and ``smp_q<c>`` are the I and Q of lane 0
(RE slot 0, the even subcarrier), and bits ``[31:16]`` those of lane 1. Each
is a signed 16-bit number with its LSB at 2^-11. A transfer is taken in every
cycle in which ``smp_valid`` is high, and there is no way to hold it off.

============  ========================================================
smp_tag bits  field
============  ========================================================
[11:10]       carrier (not used, since the segment gives it)
[9:6]         symbol in the slot, 0 to 13
[5]           pilot: a DMRS symbol of this carrier
[4:0]         segment, 0 to 31
============  ========================================================

A DMRS symbol uses TS 38.211, clause 6.4.1.1.3, configuration type 1, CDM
group 0, with the DMRS 3 dB above the data and no data on the odd
subcarriers.

A transfer that breaks the segment order, or a symbol start before the
previous symbol is complete, counts as a sequence error (*Adrift-DEMAP
specification*, Symbol tracking). The error is counted in SEQ_ERRORS, sets
STATUS[5] and clears every carrier valid flag in STATUS[3:0], so the LLRs stay
zero until each carrier's next complete pilot symbol.

LLR output
----------

A transfer is passed in every cycle in which ``llr_valid`` and ``llr_ready``
are both high. While ``llr_valid`` is high and ``llr_ready`` is low, the
outputs hold. ``llr_valid`` never falls without a transfer. While
``llr_valid`` is low, ``llr_data`` and ``llr_tag`` are zero.

Lane 0 (the even subcarrier) is in ``llr_data[63:0]`` and lane 1 in
``llr_data[127:64]``. LLR *k* of a lane (bit ``b(k)`` of TS 38.211, clause
5.1) sits in bits ``[8k + 7 : 8k]`` of that lane, as a signed 8-bit number.
A positive value favours a bit of 0.

============  ========================================================
llr_tag bits  field
============  ========================================================
[15:13]       slot number, bits [2:0]
[12]          first transfer of its symbol
[11:10]       carrier (``segment >> 3``)
[9:6]         symbol in the slot
[5]           pilot bit of the carrier, as taken at its first transfer
[4:0]         segment
============  ========================================================

LLR transfers leave in the order in which their samples were accepted. A
symbol whose tail was dropped by the buffer ends early, and its kept
transfers are always its first ones.

Register port
-------------

A request is made by holding ``reg_req`` high with ``reg_we``,
``reg_addr`` and ``reg_wdata`` stable. The block raises ``reg_ack`` for
exactly one clk_reg cycle, and in that cycle ``reg_rdata`` holds the read
data of a read (zero for a write). The request has completed in that cycle,
and the master drops ``reg_req`` or presents the next request in the cycle
after it. ``reg_ack`` is never high in two cycles in a row, so a request that
is still high in the cycle after an acknowledge counts as a new request.

The register reset takes effect two clk_reg cycles after ``rst_reg_n`` falls,
and a request acknowledged before that completes normally. From then until
two cycles after ``rst_reg_n`` rises, no request is acknowledged. A request that is pending when the reset starts
stays pending and is served after the reset with the default register
values. A request in the first cycle after the reset ends is served
normally.

Registers
---------

Registers are numbered in ``reg_addr``. A read of an unlisted number returns
zero, and a write there is acknowledged and ignored. Fields not listed read
as zero.

======  ===========  ======  ===================================================  ==================
number  name         access  fields                                               reset
======  ===========  ======  ===================================================  ==================
0x0000  ID           RO      [31:8] 0x44454D, [7:0] lane count                    0x44454D02
0x0001  MOD          RW      [2c+1:2c] modulation of carrier c: 0 QPSK,           0x00000000
                             1 16-QAM, 2 64-QAM, 3 256-QAM
0x0002  WEIGHTS      RW      [8:0] W_TIME, [24:16] W_FREQ (LSB 2^-8)              0x0066009A
0x0003  NOISE        RW      [7:0] Q_LOG, [15:8] NOISE_DEFAULT                    0x00009880
0x0004  LLR          RW      [3:0] LLR_SHIFT                                      0x00000002
0x0005  DMRS         RW      [15:0] N_ID, [16] N_SCID                             0x00000000
0x0006  CRB01        RW      [8:0] first CRB of carrier 0, [24:16] of carrier 1   0x00000000
0x0007  CRB23        RW      [8:0] first CRB of carrier 2, [24:16] of carrier 3   0x00000000
0x0008  SLOT         RW      write [6:0] slot to load at the next symbol 0;       0x00000000
                             read [6:0] slot counter, [8] slot loaded,
                             [9] load pending
0x0009  STATUS       RO/W1C  [3:0] carrier valid flags, [4] overflow (W1C),       0x00000000
                             [5] sequence error (W1C), [6] configuration busy
0x000A  SEQ_ERRORS   RO      [15:0] sequence errors (see below)                   0x00000000
0x000B  DROPS        RO      [15:0] dropped transfers (see below)                 0x00000000
0x000C  LOOP_CYCLES  RO      [5:0] decision loop length in cycles                 0x00000000
0x000D  NOISE_LOG    RO      [8c+7:8c] noise log ``L_N`` of carrier c             0x98989898
======  ===========  ======  ===================================================  ==================

Configuration registers (MOD to CRB23) read back what was written. A write
to any of them marks the configuration busy. The register file then sends
all of them to the core, which captures them into its spare bank and switches
to it at the next symbol start. SLOT writes and STATUS clears also travel to
the core, and STATUS[6] is high from the write on. For a transfer that
carries configuration alone, STATUS[6] falls once the core has acknowledged
it. A transfer that carries a SLOT value or a clear keeps it high until two
status copies have arrived after the acknowledge. Writes made while a
transfer is under way are sent in a further transfer. STATUS[6] also reads 1
after a reset of either domain until the core holds the register values
again.

The core captures a write within 300 clk_core cycles of the start of its
request, provided that the write starts at least 200 clk_core cycles after
the last bank switch. A write therefore takes effect at the first symbol
start that comes 300 or more cycles after it. A symbol start less than 300
cycles after a write may or may not take it, so you should avoid that. The
same holds for SLOT, for the W1C bits of STATUS and for the defaults sent
after a register reset.

A write that starts between 8 cycles before and 200 cycles after a bank
switch is captured only once the 64-cycle hold-off after the switch has
ended. It never reaches the previous symbol's transfers, and it takes effect
at the next symbol start that comes 300 or more cycles after it.

A SLOT write with a value up to 79 in bits [6:0] is sent to the core with the
next configuration transfer and loads the slot counter at the next symbol
start with symbol field 0. A write of a larger value is ignored, and the other
bits are not used. Writes of 1 to STATUS[4] or STATUS[5] clear those flags in
the core with the next configuration transfer. SLOT and STATUS writes start
such a transfer themselves. A STATUS write without bit 4 or 5 set, like a SLOT
write above 79, starts no transfer. SLOT[9] reads 1 and the cleared flags read
0 from the write on, so a read straight after the write already shows it. From
release 1.5 the same transfer also sets DROPS (with STATUS[4]) or SEQ_ERRORS
(with STATUS[5]) to 0, as Clearing the counters describes.

SEQ_ERRORS counts every sequence error and DROPS every dropped transfer,
one a cycle at most. The releases differ at the top count and in what sets
the counters to 0:

==========  ========================  =============================================
Release     at 0xFFFF                 set to 0 by
==========  ========================  =============================================
1.0         wrap to 0 at next event   a core reset
1.1 to 1.4  stay at 0xFFFF            a core reset
1.5         stay at 0xFFFF            a core reset, or a write of 1 to STATUS[5]
                                      (SEQ_ERRORS) or STATUS[4] (DROPS)
1.6 grade   stay at 0xFFFF            a core reset
1.7         stay at 0xFFFF            as release 1.5, in every product
==========  ========================  =============================================

Under a sustained overflow DROPS can step in every clk_core cycle, so a
release 1.0 counter wraps within about 62 us and a count read now and then
can't tell 65,536 drops from none. Read from release 1.1, 0xFFFF means that
count or more.

Status registers (SLOT read fields, STATUS, SEQ_ERRORS, DROPS, LOOP_CYCLES,
NOISE_LOG) are copied from the core continuously. A read returns a copy at
most 40 clk_reg cycles old. During a core reset they read their reset values,
and a register reset does not interrupt the copies. STATUS[6] is kept by the
register file, not copied. During a core reset it reads 1 once the register
file's synchronizer has seen the reset. LOOP_CYCLES holds the largest count
of the four partitions. LOOP_CYCLES reads 0 after a core reset until a
transfer's update has gone round the loop.

Clearing the counters
---------------------

From release 1.5 you clear a counter together with its flag. A write of 1 to
STATUS[5] clears the sequence error flag and sets SEQ_ERRORS to 0, and a write
of 1 to STATUS[4] does the same for the overflow flag and DROPS. Both bits can
be written at once. The core takes the clear from the configuration transfer
that the write starts, and the counter is 0 after that clk_core cycle and
counts every later event.

SEQ_ERRORS and DROPS are read from the status copy, like every status
register. After the write they keep showing the old count until a copy that
was sampled after the core took the clear reaches the register file. They are
not masked in the meantime, unlike the cleared flags. Masking would have needed
new gates in the register file, which release 1.5, a metal-only change, could
not add, and release 1.7 keeps its behaviour.

Read rule and bound
~~~~~~~~~~~~~~~~~~~

Once STATUS[6] reads 0 after the write, SEQ_ERRORS and DROPS show the clear.
You can therefore poll STATUS until bit 6 is low and then read the counters.
For a transfer that carries configuration alone, STATUS[6] falls once the core
has acknowledged it. A transfer that carries a SLOT value or a clear keeps it
high until two status copies have arrived after the acknowledge. The register
file counts only copies that arrive after the fourth clk_reg edge that follows
the core's capture edge (two synchronizer edges for the acknowledge, then the
handshake state and its done flag). A copy arrives at the third clk_reg edge
after its sample, so even the first copy counted was sampled after the second
of those edges, which is after the capture. The second copy is a margin, which
also covers a synchronizer that resolves an edge late.

If STATUS[6] read 0 before the write, so that no other transfer is pending or
under way, a read acknowledged 25 or more clk_reg cycles after the write's
acknowledge shows the clear. The bound adds the worst case of each step at the
nominal periods (``T_reg`` 5.0 ns and ``T_core`` 0.952 ns):

============================================================  ============================
step                                                          worst case
============================================================  ============================
register file starts the transfer at the next edge             1 ``T_reg``
request through its synchronizer to the capture edge           3 ``T_core``
capture held off by a bank switch just before it               64 ``T_core``
next status sample after the capture (one handshake round)     6 ``T_reg`` + 7 ``T_core``
that sample through the status handshake into the copy         3 ``T_reg``
total                                                          10 ``T_reg`` + 74 ``T_core``
============================================================  ============================

The total is 120.4 ns, or 24.1 clk_reg cycles, so the copy lands at the 24th
clk_reg edge after the acknowledge at the latest. Five synchronizer passes lie
on this path, three into clk_core and two into clk_reg. If each resolves an
edge late, they add 3 ``T_core`` + 2 ``T_reg`` (2.6 cycles), so allow 27 cycles
when you rely on the time alone in silicon. The STATUS[6] rule needs no such
allowance.

In the bench runs ``+case=seq_error +clear=timing`` of ``make bench``, in
both simulators and at both lane counts, the old count
was read up to 18 clk_reg cycles after the acknowledge, a restarted count
first appeared 15 to 21 cycles after it, and STATUS[6] read 0 from 18 to 30
cycles after it.

Telling release 1.5 apart
~~~~~~~~~~~~~~~~~~~~~~~~~

ID reads the same in release 1.5 as before, so software can't tell the
release by ID. A probe needs a counter that is not zero and a time without
new events (for DROPS, while ``llr_ready`` stays high). Write 1 to the
counter's STATUS bit, wait for STATUS[6] to read 0, and read the counter. A
block of release 1.5 or later shows it restarted at 0. An earlier block, or
the grade of release 1.6, shows the old count.
With a zero count the probe tells nothing.

Requests that meet
------------------

* A status flag that the core sets in the same cycle as a W1C clear is
  captured stays set, because the set wins.
* From release 1.5, an event in the clk_core cycle in which the core takes
  the clear of its counter is not counted. The counter reads 0 after that
  cycle, as after a core reset, while the event sets the flag.
* A clear of a counter that stands at 0xFFFF sets it to 0, and it counts
  again from the next event.
* Under a sustained overflow DROPS steps in every clk_core cycle. A read after
  the clear returns the drops after the clear's cycle.
* A configuration write during a transfer to the core is not lost: the busy
  flag stays high and a further transfer follows.
* A SLOT write that is still pending when a second SLOT write arrives is
  replaced by the second value.
* In the estimate store a read and a write can fall in one cycle. The read
  goes first and the write waits in the write queue. After a sequence error
  the queue can be full, and the write is then dropped. Neither case is
  visible, because a word is used only after a complete pilot symbol has
  rewritten it.
* A register read and a core update of the value read can meet. The read
  returns either the old or the new value.

Resets
------

=================  ===============================================================
reset              effect
=================  ===============================================================
rst_core_n alone   samples dropped, ``llr_valid`` low, buffer emptied, tracker,
                   slot counter, valid flags, noise estimates, counters and
                   sticky flags cleared; registers kept and sent again to the
                   core
rst_reg_n alone    registers to their defaults, ``reg_ack`` low; the core keeps
                   running and takes the defaults at its next symbol start
both               both of the above
=================  ===============================================================

A counter always follows its flag, because both are cleared by the same
transfer. A clear that is pending or under way when ``rst_core_n`` falls is
dropped. The core reset sets both counters and both flags to 0 itself, and
the transfer sent after it carries no clear, so every event after the reset is
counted. A register reset drops a pending clear, and also a clear under way
whose capture the core has not made when the reset takes effect (for example
one held off by a bank switch). A clear that the core has taken stays in
effect.

Each reset must be held low for at least 16 cycles of its own clock, and
``rst_core_n`` for at least 2 clk_reg cycles as well. After ``rst_core_n``
rises, samples are dropped until the core holds the register values (about 20
clk_reg cycles) and the next symbol start has arrived.
