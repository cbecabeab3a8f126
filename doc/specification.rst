Adrift-DEMAP specification
==========================

Adrift-DEMAP is the uplink demapper of a high-speed-rail FR2 radio unit. It
takes frequency-domain samples of four receive chains, tracks each chain's
channel on every subcarrier with a decision-directed Kalman-style update,
combines the chains, slices QPSK to 256-QAM and sends eight max-log LLRs per
resource element (RE) to the fronthaul framer. Two REs enter per clk_core
cycle (2.1 G RE/s at 1.05 GHz) with no back-pressure on the input.

The design has two levels. The top level ``demap`` places four copies of the
hardened partition ``antenna`` (``u_ant0`` to ``u_ant3``, chain *c* in
``u_ant<c>``). This page defines the behaviour bit for bit. The ports and
registers are in *Adrift-DEMAP interface*, and the physical plan is in
*Adrift-DEMAP physical design*.

Sizing
------

The lane count ``LANES`` is a constant of the design package (``demap_pkg``),
2 unless the build defines ``DEMAP_LANES`` (``make LANES=1`` passes it to the
model, the bench and synthesis). ID[7:0] reads the lane count. The rest of this
page describes ``LANES = 2``. A one-lane build takes one RE per cycle
(1.05 G RE/s) and serves carriers 0 and 1, and it differs only as follows.

* A transfer carries one RE, in bits ``[15:0]`` of each sample pin. Bits
  ``[31:16]`` are ignored, and ``llr_data[127:64]`` is zero.
* A carrier has 16 segments: segment *s* is the run of 198 subcarriers of
  carrier ``s / 16`` that starts at subcarrier ``198 * (s mod 16)``, and the
  subcarrier of visit *v* is ``198 * (s mod 16) + v``. Wherever this page takes
  a carrier's first or last segment as ``s mod 8`` of 0 or 7, read ``s mod 16``
  of 0 or 15, and the tag's and the output's carrier field is ``s / 16``.
* An estimate word holds the four subcarriers of segments ``4j`` to ``4j + 3``
  at visit *v*, at ``addr = (s >> 2) * 198 + v`` in slot ``k = s & 3``. It is
  read on the transfer of segment ``4j`` and written after the update of
  segment ``4j + 3``. The store is seven SRAMs (1,792 words), of which 1,584
  hold words.
  The last-update store holds lane 0's update.
* Only even subcarriers, the even visits, carry the DMRS: element
  ``m = 6 crb + 99 (s mod 16) + v / 2``. On a pilot symbol an odd visit takes
  the decision zero, and its new estimate and log variance are its segment's
  latest update, that of the even visit before it. Only even visits add to the
  noise estimate. Its value is held from the last even visit, armed by the
  carrier's last transfer and taken at the carrier's next first transfer if its
  ``chvalid`` is set, so NOISE_LOG changes only then. A first transfer with
  ``chvalid`` clear loads NOISE_DEFAULT and drops the held value.
* An LLR buffer row holds eight transfers, so the capacity is 2,048 transfers,
  still 2,048 REs.

Latency and loop length are those of the two-lane build.

Data order
----------

Four carriers of 3,168 subcarriers each (264 resource blocks at 120 kHz) give
12,672 subcarriers per OFDM symbol. One input transfer carries two adjacent
subcarriers of one segment for all four chains. Lane 0 carries the even
subcarrier and lane 1 the odd one.

A symbol arrives as 32 segments, interleaved one transfer at a time: segment
0, 1, ..., 31, then segment 0 again. Segment *s* is the run of 396 contiguous
subcarriers of carrier ``s / 8`` that starts at subcarrier ``396 * (s mod 8)``
of that carrier. A segment is visited 198 times per symbol, so a symbol has
6,336 transfers. Transfer *n* of a symbol (counted from 0) has segment
``n mod 32`` and visit ``v = n / 32``. Its lane-0 subcarrier is
``396 * (s mod 8) + 2 v`` of the carrier.

Symbol tracking
~~~~~~~~~~~~~~~

The top level keeps the current symbol number, the expected segment and the
visit count. Each transfer with ``smp_valid`` high is handled as follows.

1. It is a *symbol start* when its segment is 0 and its symbol field differs
   from the current symbol number. The current symbol number is 15 after a
   core reset, so the first transfer with segment 0 always starts a symbol.
   When the previous symbol is still open, one sequence error is counted. The
   transfer is accepted as transfer 0.
2. Otherwise, while a symbol is open, a transfer whose segment is the
   expected one and whose symbol field equals the current symbol is accepted.
3. Any other transfer is dropped. The first dropped transfer after a symbol
   start counts one sequence error and closes the symbol, whether or not the
   symbol had received all its transfers. Transfers are then dropped without
   further counting until the next symbol start.

A symbol is open from its start until its 6,336th transfer is accepted or an
error closes it. A symbol closed by an error is not counted again at the next
symbol start. Transfers that arrive after a core reset and before the first
symbol start are dropped without counting.

Every sequence error clears the valid flags of all four carriers (see Carrier
valid flags). When a symbol start counts the error, its own transfer already
sees the flags clear.

The carrier field of the tag is not used, because the carrier follows from
the segment. The pilot bit of a carrier must be the same on all its transfers
of one symbol. The datapath uses each transfer's own bit. The rebuilt LLR tag
uses the bit of the carrier's first transfer in the symbol.

Dropped transfers produce no LLRs and do not touch any state but the
sequence error counter and sticky flag.

Slot counter
~~~~~~~~~~~~

A symbol start with symbol field 0 steps the slot counter, modulo 80. If a
slot value written to the SLOT register is pending, that symbol start loads
it instead and sets the *slot loaded* flag. Values above 79 are ignored on
write. A core reset clears the counter, the pending value and the slot loaded
flag, so software must write SLOT after every core reset. The reset reaches
the register file at the second clk_reg edge after the second clk_core edge
after ``rst_core_n`` falls (one edge later on a clock whose synchronizer
resolves late), so 1 to 3 clk_core cycles plus 1 to 3 clk_reg cycles after
the fall. A SLOT write whose ``reg_ack`` rises at that edge or before it is
lost with the reset, as is one whose transfer to the core is under way. A
SLOT write whose ``reg_ack`` rises after that edge is kept, and one
acknowledged before ``rst_core_n`` rises loads at the first symbol start with
symbol field 0 after the reset. You should write SLOT once ``rst_core_n`` has risen, and no
earlier than 4 clk_reg cycles after it fell. The slot number of a symbol is
the counter value after its symbol start has been handled.

Carrier valid flags
~~~~~~~~~~~~~~~~~~~

Each carrier has a valid flag, cleared by a core reset and by every sequence
error. It is set when the last transfer (visit 197, segment ``8c + 7``) of a
pilot symbol of that carrier is accepted, provided the slot loaded flag was
set once that symbol's start had been handled and the symbol had no sequence
error. A symbol 0 that loads the slot therefore counts. The error that a
symbol start counts belongs to the symbol that it cuts, so a complete pilot
symbol that begins with such a start sets the flag. The pilot bit is that
of the last transfer itself. The flag takes effect from the next symbol on.
The flag of the transfer's carrier travels with every transfer as
``chvalid``.

While the flag is clear the time term of the prediction is forced to zero,
the carrier's error power is kept out of the noise estimator and the
carrier's LLRs are zero. After a sequence error the flag stays clear until
the carrier's next complete pilot symbol with the slot loaded, and until then
the carrier's first transfer of every symbol loads the noise default (see
Noise estimator).

The estimate store holds no defined value after power-up, and a word can
keep a stale value when its write is dropped at a sequence error (see
Estimate store). The flag is set only by a complete pilot symbol, which
rewrites every word of its carrier, so neither kind of word ever reaches an
output.

Number formats
--------------

All signed values are two's complement. A value with LSB 2^-k is written as
"LSB 2^-k". ``sat_N(v)`` clamps *v* to the range of an N-bit signed number.
``rnd(v, k)`` is ``(v + 2^(k-1)) >>> k`` (round half up), with ``rnd(v, 0) = v``.

=============================  =====  ==========  ===========================
quantity                       bits   LSB         notes
=============================  =====  ==========  ===========================
sample ``y`` (I or Q)          16 s   2^-11
estimate ``h`` (I or Q)        12 s   2^-9        saturated on every store
log variance ``L``             8 u    1/8 octave  ``P = 2^((L - 192) / 8)``
decision ``x`` (I or Q)        10 s   2^-8
weights ``w_t``, ``w_f``       9 u    2^-8        256 is 1.0
matched filter ``mf``          20 s   2^-14
channel power ``p``            20 u   2^-14
error ``e``                    17 s   2^-11
error power                    20 u   2^-14       saturated
combined sum ``S``             22 s   2^-14       four chains
combined power ``P``           22 u   2^-14       four chains
normalized ``z``               14 s   2^-10       saturated
LLR                            8 s    see below   saturated to +-127
=============================  =====  ==========  ===========================

Noise variance uses the same log code as ``L`` in units of ``y`` squared, and
the channel error variance in units of ``h`` squared.

Tables
~~~~~~

Three small tables are computed from closed formulas. The model and the RTL
package ``demap_tables_pkg`` are generated from the same script.

* ``GAIN[i] = min(1023, round(1024 / (1 + 2^(-(i - 64) / 8))))`` for
  ``i = 0 .. 128``.
* ``SHRINK[i] = round(8 * log2(1 + 2^((i - 64) / 8)))`` for ``i = 0 .. 64``.
* ``RECIP[f] = round(2^22 / (128 + f))`` for ``f = 0 .. 127``.
* ``EXP8[r] = round(256 * 2^(-r / 8))`` for ``r = 0 .. 7``.

``round`` rounds half away from zero.

Log-domain sum
~~~~~~~~~~~~~~

``logadd(a, b) = min(255, max(a, b) + t)``, where ``d = |a - b|`` and
``t = 8 >> (d >> 3)`` for ``d < 32``, else ``t = 0``.

Log of a power
~~~~~~~~~~~~~~

For an unsigned ``E > 0`` with leading one at bit ``k``,
``LOG8(E) = 8 k + m``, where *m* is the three bits below the leading one
(zero-filled when ``k < 3``). ``LOG8(0) = 0``.

Antenna partition
-----------------

Each lane does the following on every accepted transfer. The carrier's noise
log ``L_N`` is defined under Noise estimator.

Estimate store
~~~~~~~~~~~~~~

The store is 13 single-port 256 x 128 SRAMs, addressed as one memory of 3,328
words, of which 3,168 are used. Word address
``addr = (s >> 1) * 198 + v`` holds the four subcarriers of segments ``2j``
and ``2j + 1`` at visit *v*. Subcarrier slot ``k = 2 (s & 1) + lane`` sits in
bits ``[32k + 31 : 32k]`` as ``{L[7:0], h_q[11:0], h_i[11:0]}``. SRAM
``addr >> 8`` holds the word at row ``addr & 255``.

The word is read once per symbol, on the transfer of the even segment, before
the prediction needs it. It is written once, after the odd segment's update.
When the odd segment's transfer of that visit is never accepted (a sequence
error or a core reset falls between the two), the word is not written and
the even segment's update of that visit is lost.

Reads have priority, and a two-entry write queue holds a write that meets a
read. Two odd segments are never accepted in a row, so writes come at most
every other cycle. Reads do the same while the segments follow the rotation.
A symbol start that counts a sequence error can follow an even segment,
though, and then two reads come in a row. A run of one-transfer symbols reads
in every cycle and holds the queued writes for as long as it lasts.

A write that meets a read while the queue is full is dropped, and its word
keeps the old value. This can happen only in the read of such a symbol start.
In every other case the cycle before had neither a read nor a write, and the
queue emptied one entry in it. The error has already cleared every valid
flag, so the word is not used before the next pilot symbol rewrites it.

In a run of complete symbols a word is read again one symbol after its write.
Short symbols can read a word before its write has landed, but only while the
flags are clear, so the value read is never used.

Last-update store
~~~~~~~~~~~~~~~~~

A 32-entry register file indexed by segment holds lane 1's new estimate and
log variance (``h_freq``, ``L_freq``) of the segment's latest visit. Every
accepted transfer writes it.

Prediction
~~~~~~~~~~

The time term is present when ``chvalid`` is set (``h_prev``, ``L_prev``
from the word). The frequency term is present when the visit is not the
first of the segment in this symbol (``h_freq``, ``L_freq``, the same for
both lanes).

======================  =======================================================  ============================
terms                   ``h_pred`` (each of I and Q)                             ``L_base``
======================  =======================================================  ============================
time and frequency      ``sat_12(rnd(w_t * h_prev + w_f * h_freq, 8))``          ``min(L_prev, L_freq)``
time only               ``h_prev``                                               ``L_prev``
frequency only          ``h_freq``                                               ``L_freq``
neither                 0                                                        255
======================  =======================================================  ============================

``L_pred = logadd(L_base, q_log)``, except ``L_pred = 255`` when neither term
is present. A term that is absent must be forced to zero ahead of any
arithmetic, so that an unknown word cannot reach the result.

Matched filter and channel power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``mf_i = sat_20(rnd(h_i y_i + h_q y_q, 6))``
* ``mf_q = sat_20(rnd(h_i y_q - h_q y_i, 6))``
* ``power = (h_i^2 + h_q^2) >> 4``

Here ``h`` is ``h_pred``, as it is in the error below. These go to the top
level for every accepted transfer, whatever ``chvalid`` is.

Error
~~~~~

With the returned decision ``x``:

* ``g_i = h_i x_i - h_q x_q`` and ``g_q = h_i x_q + h_q x_i`` (LSB 2^-17)
* ``e_i = sat_17(rnd((y_i << 6) - g_i, 6))``, likewise ``e_q``
* ``errpow = min(2^20 - 1, (e_i^2 + e_q^2) >> 8)``

Update on a data symbol
~~~~~~~~~~~~~~~~~~~~~~~

* ``d = L_pred - L_N`` (signed)
* ``gain = GAIN[clamp(d, -64, 64) + 64]`` (LSB 2^-10)
* ``u_i = sat_18(rnd(e_i x_i + e_q x_q, 8))`` and
  ``u_q = sat_18(rnd(e_q x_i - e_i x_q, 8))`` (``e`` times ``conj(x)``)
* ``h_new = sat_12(h_pred + rnd(gain * u, 12))``, each of I and Q
* ``L_new = max(0, L_pred - SHRINK[max(d, -64) + 64])`` when ``d < 0``, else
  ``L_new = max(0, L_N - SHRINK[64 - min(d, 64)])``

The update takes the constellation's unit mean energy in place of
``|x|^2``, so no division sits in the loop.

Update on a pilot symbol
~~~~~~~~~~~~~~~~~~~~~~~~

Lane 0 carries the DMRS at 3 dB above the data, so the returned decision is
``x = s_i + j s_q`` with ``s_i, s_q`` either +1 or -1 (code +-256). Its
update is the pilot estimate ``y conj(x) / |x|^2``:

* ``p_i = s_i y_i + s_q y_q`` and ``p_q = s_i y_q - s_q y_i`` (LSB 2^-11)
* ``h_new = sat_12(rnd(p, 3))``, each of I and Q
* ``L_new = max(0, L_N - 8)``

Lane 1 carries no reference for this port. Its returned decision is zero and
it takes lane 0's new estimate and log variance. Both go into the SRAM word
and lane 1's into the last-update store, so that every subcarrier of a pilot
symbol is written.

Loop length
~~~~~~~~~~~

The partition counts the cycles from a transfer's prediction to the cycle in
which its update can be read by the next prediction of the same segment. It
drives the count on ``loop_cycles``. At full rate the next visit of a segment
comes exactly 32 cycles later, so the count must not exceed 32.

Top level
---------

Combiner
~~~~~~~~

Per lane, ``S = sum of mf`` over the four chains (I and Q) and
``P = sum of power``.

Slicer
~~~~~~

The modulation of the transfer's carrier gives ``K`` levels per axis and the
unit ``A`` (LSB 2^-10):

==========  ===  =====  =========
MOD code    K    A      scheme
==========  ===  =====  =========
0           2    724    QPSK
1           4    324    16-QAM
2           8    158    64-QAM
3           16   79     256-QAM
==========  ===  =====  =========

``T = (P * A) >> 10``. For each axis value ``a`` (``S_i`` or ``S_q``), count
the thresholds ``j = 1 .. K-1`` with ``a > (2j - K) T``. The level is
``lev = 2 count - (K - 1)`` and the decision is
``x = (lev * A + 2) >>> 2``.

On a pilot symbol lane 0 takes ``x = ((1 - 2 c(2m)) + j (1 - 2 c(2m+1))) * 256``
from the DMRS generator, and lane 1 takes ``x = 0``.

DMRS generator
~~~~~~~~~~~~~~

The reference is the PUSCH DMRS of TS 38.211, clause 6.4.1.1, with transform
precoding disabled, configuration type 1, CDM group 0, port 1000 and
single-symbol DMRS. The Gold sequence of clause 5.2.1 is initialised per
symbol with

``c_init = (2^17 (14 n_s + l + 1)(2 N_ID + 1) + 2 N_ID + n_SCID) mod 2^31``

where ``n_s`` is the slot number, ``l`` the symbol field of the tag, and
``N_ID`` and ``n_SCID`` come from the DMRS register. Element ``m`` of the
sequence sits on subcarrier ``k = 2m`` counted from subcarrier 0 of common
resource block 0. For lane 0 of transfer (segment *s*, visit *v*) that is
``m = 6 crb + 198 (s mod 8) + v``, with ``crb`` the carrier's first common
resource block. Odd subcarriers carry nothing for this port.

Normalizer
~~~~~~~~~~

``z = S / P`` by reciprocal and multiply. If ``P = 0`` then ``z = 0``.
Otherwise let *k* be the position of the leading one of ``P`` and
``f = ((P << 7) >> k) & 127``. Then
``z = sat_14(rnd(S * RECIP[f], k + 5))``, each of I and Q.

LLR unit
~~~~~~~~

Per axis (``z_i`` for the I bits, ``z_q`` for the Q bits) with the unit ``A``
of the modulation:

=========  ========================================================================
scheme     axis functions ``F0, F1, F2, F3``
=========  ========================================================================
QPSK       ``z``
16-QAM     ``z``, ``2A - |z|``
64-QAM     ``z``, ``4A - |z|``, ``2A - ||z| - 4A|``
256-QAM    ``z``, ``8A - |z|``, ``4A - ||z| - 8A|``, ``2A - |||z| - 8A| - 4A|``
=========  ========================================================================

Bit ``b(2i)`` of an RE is ``Fi`` of the I axis and ``b(2i + 1)`` is ``Fi`` of
the Q axis, which follows the Gray mapping of TS 38.211, clause 5.1. A
positive LLR favours a bit of 0. Bits that the modulation does not use are 0.

The scale is the per-RE SNR ``P / N``. With ``L_N = 8q + r``:

* ``W = (P * EXP8[r]) >> 8``
* ``G = (W * A) >> 10``
* ``LLR = sat(rnd((F * G) << llr_shift, q), -127, 127)``

All eight LLRs of a lane are 0 when ``chvalid`` is clear or the transfer is
on a pilot symbol of its carrier.

Noise estimator
~~~~~~~~~~~~~~~

For each carrier the estimator adds the lane-0 error power of all four chains
over the accepted transfers of a pilot symbol whose ``chvalid`` is set. The
carrier's first transfer of the symbol restarts the sum. When its last
transfer (visit 197) has been added, ``L_N = clamp(LOG8(E) - 21, 0, 255)``.
This divides by the 6,336 pilot REs of a complete symbol, in the log domain.
A symbol cut short by a sequence error never reaches its last transfer and
commits nothing.

At the carrier's first transfer of a symbol whose ``chvalid`` is clear,
``L_N`` is loaded with NOISE_DEFAULT from the symbol's own bank. A core reset
loads 0x98, the reset value of NOISE_DEFAULT, because the banks hold the
reset values at that time. The pilot bit that decides whether a transfer is
added is the transfer's own.

Every transfer of carrier *c* in symbol *k* uses one ``L_N``: the value left
by all commits and loads made by transfers of earlier symbols, and by the
load at the carrier's own first transfer of symbol *k*. The pipeline
schedule keeps this exactly at any input gap pattern, because in a whole
symbol the last transfer of a carrier and its first transfer of the next
symbol are at least 25 transfers apart. The LLR unit and the partition's
update take a transfer's ``L_N`` as it stands after edge 3, one edge after the
tracker output, and the value travels with the transfer, so a load or commit
made by a later transfer cannot reach it. A symbol start that counts a
sequence error can come as early as the cycle after a carrier's last
transfer, while that transfer's commit is still in the pipeline. A commit
therefore lands only while its carrier is armed, which its last transfer
does and its next first transfer undoes, so a late commit is dropped and
the default loaded by the new symbol stays.

Configuration banks
~~~~~~~~~~~~~~~~~~~

The core keeps two banks of the configuration registers (MOD, WEIGHTS,
NOISE, LLR, DMRS, CRB01, CRB23). A bank bit travels with every transfer in
the control and decision words. A new configuration is captured into the
spare bank, and the first symbol start after the capture switches every
later transfer to it. Each stage therefore switches when the next symbol's
first transfer reaches it. The core captures no further configuration until
64 cycles after a switch, by which time the last transfer of the old bank
has left the update and LLR pipelines.

After a core reset both banks hold the register defaults, and the core drops
samples until the register file has sent its current values and they have
been captured. The first symbol processed after a core reset therefore uses
the registers as written.

A configuration captured in the same cycle as a switch lands in the bank that
becomes active, so the new symbol already uses it. Every transfer from the
register file carries the whole configuration, including one made only for a
SLOT write or a flag clear. The core takes no transfer in the first 64 cycles
after a core reset, because the register file only sees the reset through its
synchronizer and must first drop any request from before it.

LLR elastic buffer
~~~~~~~~~~~~~~~~~~

The four top SRAMs form one memory of 256 rows of 512 bits, a row holding
four transfers (eight REs). The capacity is 1,024 transfers (2,048 REs). While
no older data is stored, a transfer passes from the LLR unit through a small
register FIFO straight to the output station. The backlog behind back-pressure
is packed into rows, and only full rows are written to the SRAMs. An
incomplete row stays in the packing register, and the output takes it from
there once all older rows have been sent.

A symbol's fields (symbol, slot, pilot bits per carrier) and its count of
kept transfers wait in a header FIFO of four entries. The output side
rebuilds each tag from the header and the segment rotation.

When a transfer finds the capacity (1,024 transfers, 2,048 at one lane) or
more stored behind the LLR port (or four headers waiting, at a symbol start),
it and the rest of its symbol are dropped. The decision is taken at the
buffer's input register (edge 25). A transfer counts as stored from that
decision until it passes the LLR port, so the output station is included. A
header waits from its symbol's first kept transfer until the last kept one has
moved into the buffer's output register. The kept transfers of a symbol are
therefore always its first ones. Each dropped transfer is counted, and the
overflow sticky flag is set (see Event counters).

An output station with a two-entry skid buffer drives the LLR port.

Event counters
~~~~~~~~~~~~~~

The symbol tracker counts sequence errors and the LLR buffer counts dropped
transfers, each in a 16-bit counter with a sticky flag beside it (SEQ_ERRORS
with STATUS[5], DROPS with STATUS[4]). In release 1.0 the counters wrap. From
release 1.1 they stop at 0xFFFF. From release 1.5 (the grade from 1.7) the
W1C clear of a flag, taken by the core from a configuration transfer, also
sets that flag's counter to 0. The clear uses the counter's own reset path,
so in each clk_core cycle the counter and its flag take the following values:

===================================  ========================  ============
in the cycle                         counter after the edge    flag
===================================  ========================  ============
core reset                           0                         0
clear, with or without an event      0                         1 with an
                                                               event, else 0
event, no clear                      count + 1, held at        1
                                     0xFFFF
neither                              held                      held
===================================  ========================  ============

So an event in the clear's cycle is not counted, while it sets the flag. A
write of both STATUS bits clears both counters in the same cycle. A sequence
error is counted at edge 2 of its transfer, and a drop at edge 26, one cycle
after the buffer's input register takes the decision. A one-transfer symbol
that is dropped is therefore counted in DROPS 24 cycles after its sequence
error.

Latency
~~~~~~~

From a sample at the pins to its LLRs at the pins, without back-pressure, at
most 40 cycles are allowed. From a lane's prediction to the next prediction
of the same segment, at most 32 cycles are allowed.

Pipeline schedule
-----------------

The levels meet at fixed distances, so no bus carries a valid bit beyond the
control word. Cycle 0 is the cycle in which a transfer is at the pins, and a
register edge *n* ends cycle *n - 1*.

=====  ==================================================================
edge   event
=====  ==================================================================
1      sample port registers in the partitions, tag port register in the
       top
2      symbol tracker output (control word and transfer context)
3      control output register; the control word is at the partition
       port in cycle 3 (``CTL_LAG = 3``)
4      control input register in the partition
10     matched-filter output register; the mf word is at the port in cycle
       10 (``MF_LAG = 7`` after the control word)
11     mf input register in the top
13     combiner output (``COMB_LAT = 2``)
16     slicer output (``SLICE_LAT = 3``, DMRS bits at its input come
       ``DMRS_LAT = 11`` cycles after the tracker output)
17     decision output register; the decision is at the partition port in
       cycle 17 (``DEC_LAG = 7`` after the mf word)
19     normalizer output (``NORM_LAT = 6``)
23     the error power of the transfer is at the partition's mf port in
       cycle 23 (``ERR_LAG = 13`` after its mf word)
24     error power input register in the top, LLR unit output
       (``LLR_LAT = 5``)
28     LLR output register with an empty buffer; ``llr_valid`` rises in
       cycle 28
=====  ==================================================================

The partition schedules its own stages between edges 4 and 10 and after the
decision returns, within the loop limit of 32 cycles.

1.2 GHz speed grade
~~~~~~~~~~~~~~~~~~~

The 1.2 GHz grade is the two-lane block built with the define ``DEMAP_1G2``
and run at a clk_core period of 0.833 ns. Its ports, pin positions, registers
and behaviour at the ports are those of the two-lane block, and every edge of
the table above holds at 0.833 ns. The define changes only the following.

=====================================  ==============  ==============
Register edge                          1.05 GHz        1.2 GHz grade
=====================================  ==============  ==============
sample port registers                  1, partitions   1, top
partition's sample input register      1               2
partition's update written to store    25              27
=====================================  ==============  ==============

The top registers every chain's samples next to its pins, and each partition
takes them one edge later, so the control word still meets its samples at
edge 4. The partition's error multiply and its gain scaling each take two
stages, which moves the store write and the last-update write two edges
later. The decision loop is 23 cycles (21 at 1.05 GHz) and the latency stays
28 cycles.

No cycle is added between the tracker output and the noise estimator's
commit, so its load, default and arm taps are those of the table above.

The LLR output station resets its control registers from a second
two-register synchronizer of ``rst_core_n``, so ``llr_valid`` stays one
register from a synchronizer. The two synchronizers can release one cycle
apart. The buffer behind the station is empty for more than 25 cycles after a
core reset, so nothing at the ports changes. While ``llr_valid`` is low the
station drives zero on ``llr_data`` and ``llr_tag``, and it holds at most two
transfers, as at 1.05 GHz.

From release 1.7 the grade has the block's function, release 1.5's clear of
SEQ_ERRORS and DROPS included. Release 1.6 had release 1.4's function.

Clocks and resets
-----------------

=========  ========  ==========================================================
clock      period    use
=========  ========  ==========================================================
clk_core   0.952 ns  every datapath, both levels
clk_reg    5.0 ns    register file, asynchronous to clk_core
=========  ========  ==========================================================

``rst_core_n`` and ``rst_reg_n`` are active low and asynchronous. Each is
synchronized into its own domain by two registers and then used as a
synchronous reset. The partitions receive the core reset as a registered
signal from the top. Clock gates take the reset into their enable, so gated
registers see it.

Each SRAM is clocked through a clock gate that its chip enable opens, since
the macro's clock pin draws power at every edge whether or not it is enabled.
After a cycle without enable, the read data of a gated SRAM holds, where an
ungated one would leave it undefined. No unit reads an SRAM's data after such
a cycle, so nothing at the ports or in the registers changes.

A core reset alone clears the pipelines, the LLR buffer, the symbol tracker,
the slot counter, the valid flags, the noise estimates, the sequence error
and drop counters and both sticky flags. It holds ``llr_valid`` low and drops
samples, and it leaves the register file as it is. A register reset alone returns every register to its default and holds
``reg_ack`` low. The register file then sends the defaults to the core, which
takes them at its next symbol start.

Each reset must be held low for at least 16 cycles of its own clock. The
core reset must also last at least 2 clk_reg cycles, so that a configuration
handshake in flight is seen to restart.

Configuration and status cross between the clocks by four-phase
request/acknowledge handshakes. The data is held in registers of the sending
side for the whole handshake, and only the request and acknowledge pass
through synchronizers. After a reset the sending side of the status crossing
and the receiving side of the configuration crossing wait 64 clk_core cycles
before they act, which assumes that a clk_reg period is at most 20 clk_core
periods. Both status sides are reset by the core reset, so the status copies
keep running through a register reset.

Scan
----

Every register is a scan flip-flop. Chains are per clock domain, and none
ends on a synchronizer's first stage. The partition has 8 chains. The top
level has 9 chains at its ports. Chains 0 to 7 are clk_core chains that pass
through the top's own registers and the matching chain of each partition.
Chain 8 is the clk_reg chain. Clock gates take ``scan_en`` on their test
enable. The scan ports are declared in the RTL with outputs tied low, and the
flow stitches them.
