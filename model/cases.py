# Test case definitions

from .core import (MOD, WEIGHTS, NOISE, LLR, DMRS, CRB01, CRB23, ID, SLOT, STATUS,
                   SEQ_ERRORS, DROPS, LOOP_CYCLES, NOISE_LOG, SYMBOL_TRANSFERS, LANES,
                   SEGMENTS, VISITS, CARRIER_SEGMENTS)
from .stimulus import Scenario, pair

ALL = range(4)
FLAG_PREFIX = 1
FLAG_RESET = 2
FLAG_WORKLOAD = 4


def mod_value(mods):
    return sum(m << (2 * c) for c, m in enumerate(mods))


def spread_gaps(rng, transfers, count):
    # Place gaps at every position modulo 4, half of them short
    positions = rng.choice(transfers // 4 - 1, size=count, replace=False) * 4
    positions = positions + [index % 4 for index in range(count)]
    lengths = [int(rng.integers(1, 65)) if index % 2 else int(rng.integers(1, 9))
               for index in range(count)]
    lengths[:4] = [1, 64, 2, 63]
    return {int(position): length for position, length in zip(positions, lengths)}


def workload():
    case = Scenario("workload", seed=101, snr_db=28, junk=False)
    case.flags = FLAG_WORKLOAD
    case.setup(mods=(0, 1, 2, 3), crbs=(3, 270, 37, 411), n_id=11101, slot=17)
    case.send(case.symbol(0, 17, pilots=ALL))
    start = case.cycle
    for offset, register in zip(range(2000, 2500, 100), (STATUS, SEQ_ERRORS, SLOT, NOISE_LOG, DROPS)):
        case.read(register, cycle=start + offset)
    case.read(LOOP_CYCLES, mask=0, cycle=start + 6000)
    case.send(case.symbol(1, 17))
    return case, "pilot then data at full rate on all four modulations, llr_ready always high"


def gaps():
    case = Scenario("gaps", seed=202, snr_db=24)
    case.setup(mods=(3, 2, 1, 0), crbs=(0, 99, 198, 297), n_id=500, n_scid=1, slot=41,
               llr_shift=3)
    pilot = case.symbol(0, 41, pilots=ALL)
    case.send(pilot, spread_gaps(case.rng, len(pilot), 48))
    data = case.symbol(1, 41, count=3002)
    case.send(data, spread_gaps(case.rng, len(data), 48))
    case.idle(400)
    case.reads([STATUS, SEQ_ERRORS, DROPS, NOISE_LOG])
    return case, "input gaps of 1 to 64 cycles at every row position, stream ends mid-row"


def overflow():
    case = Scenario("overflow", seed=303, snr_db=26)
    case.flags = FLAG_PREFIX
    case.setup(mods=(2, 3, 0, 1), crbs=(17, 160, 305, 450), n_id=31337, slot=66)
    # The LLR buffer holds 8 REs a row, so twice the transfers at one lane
    scale = 2 // LANES
    start = case.cycle
    case.send(case.symbol(0, 66, pilots=ALL))
    case.hold_ready(start + 2003, 1150 * scale)
    # Send the first data symbol whole, so that the next one keeps its valid flags. The
    # last symbol comes as two transfers and one idle cycle, so that most stored rows are
    # completed across an input pause.
    stalls = ((1, 40, SYMBOL_TRANSFERS, 1200, 0), (2, 101, 1350, 1200, 0), (3, 266, 1500, 1700, 2))
    for symbol, offset, count, length, burst in stalls:
        start = case.cycle
        count = min(SYMBOL_TRANSFERS, count * scale)
        gaps = {index: 1 for index in range(burst - 1, count, burst)} if burst else None
        case.send(case.symbol(symbol, 66, count=count), gaps)
        case.hold_ready(start + offset, length * scale)
        case.idle(1200 * scale)
    case.read(STATUS, mask=0x7F, override=(0x10, 0x10))
    case.idle(100)
    case.reads([SEQ_ERRORS, (DROPS,)])
    return case, ("llr_ready low for over 1,024 transfers at four positions, one of them "
                  "with two transfers and one idle cycle in turn, so symbols lose their tails")


def config_change():
    case = Scenario("config_change", seed=404, snr_db=27)
    case.setup(mods=(1, 2, 3, 0), crbs=(8, 90, 172, 254), n_id=4242, slot=9,
               weights=(0x9A, 0x46), noise=(0x80, 0x98))
    case.send(case.symbol(0, 9, pilots=ALL))

    # Change modulation, noise and weights for the next symbol
    start = case.cycle
    first = case.symbol(1, 9)
    case.write(MOD, mod_value((3, 0, 1, 2)), cycle=start + 3000)
    case.write(NOISE, 0x9070, cycle=start + 3100)
    case.write(WEIGHTS, pair(0xB0, 0x50), cycle=start + 3200)
    case.read(NOISE, cycle=start + 3300)
    case.send(first)

    # Write again around the switch, taking effect one symbol later. The symbol is sent
    # whole, because a symbol cut short ends in a sequence error that clears the flags.
    # MOD starts 8 cycles before this symbol and LLR 4 cycles before the next one. Without
    # the hold-off each would be captured 13 to 16 cycles after its switch, while the old
    # symbol's last transfers still take their bank in the LLR unit. A write from the
    # start on is captured at least 17 cycles after it, too late to show the hazard, so
    # retune both when the register path or the LLR path changes length.
    start = case.cycle
    case.air["mods"] = [3, 0, 1, 2]
    second = case.symbol(2, 9)
    case.write(MOD, mod_value((0, 3, 2, 1)), cycle=start - 8)
    case.write(LLR, 5, cycle=start + 300)
    case.write(NOISE, 0x9060, cycle=start + 400)
    case.write(WEIGHTS, pair(0x1FF, 0x1FF), cycle=start + 500)
    case.read(MOD, cycle=start + 600)
    case.send(second)
    start = case.cycle
    case.air["mods"] = [0, 3, 2, 1]
    case.write(LLR, 7, cycle=start - 4)
    case.send(case.symbol(3, 9, count=800))
    case.idle(300)
    case.reads([SEQ_ERRORS, STATUS])

    # Q_LOG 8 below a noise default with bit 1 set. The next symbol start cuts symbol 3
    # short, which clears the valid flags, so the pilot symbol loads that default as the
    # noise log. The first data symbol's predicted variance then meets the noise floor and
    # takes its new variance from the noise log. In the next symbol Q_LOG is lower and no
    # longer hides the variance, so a fault in that path changes its gains and LLRs.
    case.write(NOISE, 0x9A92, cycle=case.cycle + 50)
    case.write(WEIGHTS, pair(0x9A, 0x46), cycle=case.cycle + 110)
    case.idle(600)
    case.send(case.symbol(4, 9, pilots=ALL))
    start = case.cycle
    case.write(NOISE, 0x9A84, cycle=start + 3000)
    case.send(case.symbol(5, 9))
    case.send(case.symbol(6, 9, count=1600))
    case.idle(300)
    case.reads([SEQ_ERRORS, STATUS])
    return case, ("MOD, NOISE and WEIGHTS change between back-to-back symbols, MOD and LLR "
                  "writes that are captured just after a switch apply one symbol later, and "
                  "a data symbol whose predicted variance meets a noise default with bit 1 set")


def slot_wrap():
    case = Scenario("slot_wrap", seed=505, snr_db=26)
    case.setup(mods=(2, 2, 3, 3), crbs=(40, 41, 300, 301), n_id=65535, n_scid=1, slot=79)
    case.idle(200)
    case.reads([SLOT], spacing=300)
    case.send(case.symbol(0, 79, count=300))
    case.send(case.symbol(13, 79, count=400))
    case.read(SLOT, cycle=case.cycle - 250)

    # Wrap to slot 0 on a pilot, then ignore a slot above 79
    start = case.cycle
    case.write(SLOT, 100, cycle=start + 1000)
    case.read(SLOT, cycle=start + 2000)
    case.send(case.symbol(0, 0, pilots=ALL))

    # Leave a slot load pending
    start = case.cycle
    case.write(SLOT, 5, cycle=start + 300)
    case.read(SLOT, cycle=start + 1000)
    case.read(STATUS, cycle=start + 1100)
    case.read(SEQ_ERRORS, cycle=start + 1200)
    case.send(case.symbol(1, 0, count=2500))
    return case, "slot 79 wraps to 0 at a pilot symbol 0, a slot above 79 is ignored"


def pilot_some():
    case = Scenario("pilot_some", seed=606, snr_db=22)
    case.setup(mods=(1, 0, 3, 2), crbs=(5, 130, 260, 511), n_id=1000, slot=22,
               noise=(0x78, 0x06))

    # Start from a noise log below 8, so that the second pilot clamps its step at zero.
    # A carrier with a pilot in symbol 0 and data in symbol 1 meets that low noise log, so
    # its LLRs saturate at both ends after the left shift. At one lane that is carrier 1.
    start = case.cycle
    case.write(NOISE, 0x9078, cycle=start + 1000)
    first, second = ((0, 2), (0, 1, 3)) if LANES == 2 else ((0, 1), (0,))
    case.send(case.symbol(0, 22, pilots=first))
    start = case.cycle
    case.send(case.symbol(1, 22, pilots=second))
    case.read(NOISE_LOG, cycle=case.cycle + 400)
    case.read(STATUS, cycle=case.cycle + 500)
    case.send(case.symbol(2, 22, count=1600))

    # Back-pressure in short bursts, far below the buffer size
    for _ in range(14):
        case.hold_ready(start + int(case.rng.integers(0, 7800)), int(case.rng.integers(1, 50)))
    case.idle(300)
    return case, ("pilots on some carriers only, a noise default below 8 at the first pilot, "
                  "a second pilot commits a noise estimate, short llr_ready bursts")


def seq_error():
    case = Scenario("seq_error", seed=707, snr_db=25)
    case.setup(mods=(0, 1, 2, 3), crbs=(60, 61, 62, 63), n_id=77, slot=0, llr_shift=1)
    pilot = case.symbol(0, 0, pilots=ALL)
    case.send(pilot)
    case.idle(500)
    case.read(STATUS, cycle=case.cycle - 150)

    # Stray transfer after a complete symbol, which clears every valid flag
    case.send([pilot[9]])
    case.idle(50)

    # Skipped segment
    first = case.symbol(1, 0, count=900)
    case.send(first[:700] + first[701:])
    case.idle(20)

    # Repeated transfer
    second = case.symbol(2, 0, count=600)
    case.send(second[:500] + second[499:])

    # Wrong symbol field inside a symbol
    third = case.symbol(3, 0, count=601)
    case.send(third[:600] + [third[600].retagged(third[600].tag & ~0x3C0 | 9 << 6)])

    # Symbol start straight after an even segment, then one-transfer symbols that read in
    # every cycle while the writes of the full-rate stretch are still queued. The queue
    # fills and drops writes, and the pilot symbol after it must rewrite every word.
    case.send(case.symbol(4, 0, count=401), {390: 1})
    single = case.symbol(10, 0, count=1)[0]
    case.send([single.retagged(single.tag & ~0x3C0 | (10 + index % 2) << 6)
               for index in range(16)])

    # Pilot symbol with the flags clear, W1C clears during it
    start = case.cycle
    case.read(SEQ_ERRORS, cycle=start + 400)
    case.read(STATUS, cycle=start + 500)
    case.write(STATUS, 0x10, cycle=start + 700)
    case.read(STATUS, cycle=start + 1300)
    case.write(STATUS, 0x20, cycle=start + 1450)
    case.read(STATUS, cycle=start + 2100)
    case.read(SEQ_ERRORS, cycle=start + 2200)
    case.send(case.symbol(5, 0, pilots=ALL))

    # Data again with every flag set
    start = case.cycle
    case.read(STATUS, cycle=start + 400)
    case.send(case.symbol(6, 0, count=2540))

    # One-transfer symbols fill the four headers under back-pressure. The last symbol
    # start reaches the buffer in the cycle after the oldest header has left, so it must
    # be kept. One cycle earlier it would be dropped, so retune the distance when the
    # LLR path changes length. The idle stretch first empties the buffer and the
    # header FIFO.
    case.idle(64)
    single = case.symbol(7, 0, count=1)[0]
    start = case.cycle
    for index in range(8):
        if index == 7:
            case.idle(start + 57 - case.cycle)
        case.send([single.retagged(single.tag & ~0x3C0 | (7 + index % 2) << 6)])
    case.idle(200)
    case.hold_ready(start + 20, 60)
    return case, ("stray transfer after a complete symbol, skipped segment, repeated transfer, "
                  "wrong symbol field, early symbol starts that overfill the estimate write "
                  "queue, zero LLRs until a pilot symbol sets the valid flags again, W1C "
                  "clears, then one-transfer symbols that fill the header FIFO under "
                  "back-pressure")


def core_reset():
    case = Scenario("core_reset", seed=808, snr_db=26)
    case.flags = FLAG_RESET
    case.setup(mods=(3, 1, 2, 0), crbs=(11, 111, 211, 311), n_id=2024, slot=33)
    case.send(case.symbol(0, 33, count=1200))
    start = case.cycle
    case.read(SEQ_ERRORS, cycle=start + 400)
    case.read(SLOT, cycle=start + 500)
    case.send(case.symbol(1, 33, count=1316))

    # Reset in mid-traffic, then load a new slot. Traffic stops at the release, because
    # a segment 0 soon after it would start a symbol while the core may still drop samples.
    case.pull_reset(start + 1300, 16)
    release = start + 1316
    case.write(SLOT, 61, cycle=release + 250)
    case.read(SLOT, cycle=release + 900)
    case.read(STATUS, cycle=release + 1000)
    case.read(SEQ_ERRORS, cycle=release + 1100)
    case.read(NOISE_LOG, cycle=release + 1200)
    case.idle(release + 1400 - case.cycle)
    case.send(case.symbol(0, 61, pilots=ALL))
    case.send(case.symbol(1, 61, count=2000))
    case.idle(300)
    case.reads([STATUS, SLOT])
    return case, ("core reset in mid-traffic, SLOT written again, pilot and data after it. "
                  "Output of the symbol in progress when rst_core_n falls may be cut to any "
                  "prefix, every other symbol is exact")


def reg_reset():
    case = Scenario("reg_reset", seed=909, snr_db=30, channel_gain=4.0)
    case.setup(mods=(3, 3, 2, 1), weights=(0xC0, 0x40), noise=(0x00, 0x00), llr_shift=4,
               n_id=777, n_scid=1, crbs=(10, 20, 30, 40), slot=3)
    start = case.cycle
    registers = (ID, MOD, WEIGHTS, NOISE, LLR, DMRS, CRB01, CRB23)
    for index, register in enumerate(registers):
        case.read(register, cycle=start + 1200 + 100 * index)
    for index, register in enumerate((STATUS, SLOT, NOISE_LOG)):
        case.read(register, cycle=start + 2400 + 100 * index)
    pilot = case.symbol(0, 3, pilots=ALL)
    case.send(pilot[:1000])
    case.register_reset()
    case.send(pilot[1000:])

    # Defaults from the next symbol on, which commits a noise estimate from the saturated
    # estimates of the first pilot symbol
    case.air.update(mods=[0, 0, 0, 0], crbs=[0, 0, 0, 0], n_id=0, n_scid=0)
    case.send(case.symbol(2, 3, pilots=ALL))
    case.read(NOISE_LOG, cycle=case.cycle + 400)
    case.send(case.symbol(3, 3, count=900))
    case.idle(300)
    case.reads([STATUS])
    return case, ("register reset during a pilot symbol, defaults read back and taken at the "
                  "next symbol start, noise log 0 and a strong channel that saturates pilot "
                  "estimates, then a pilot symbol with the reset DMRS values commits a noise log")


def noise_commit(gaps=(1, 23, 24), name="noise_commit"):
    case = Scenario(name, seed=1111, snr_db=25)
    case.setup(mods=(2, 1, 3, 0), crbs=(90, 91, 92, 93), n_id=5150, slot=50,
               noise=(0x80, 0xB0))

    # Set the valid flags
    case.send(case.symbol(0, 50, pilots=ALL))

    # Cut a pilot symbol with chvalid set the given number of cycles after carrier 0's last
    # transfer, so that its noise commit is still in the pipeline when the next symbol's
    # start loads the default. The gap is filled with the symbol's own transfers up to
    # segment 23 and then with idle cycles. From a gap of 9 or 17 on, carrier 1 or 2 is
    # cut the same distance ahead of its next first transfer.
    last = (VISITS - 1) * SEGMENTS + CARRIER_SEGMENTS - 1
    for gap in gaps:
        follow = min(gap - 1, 16)
        case.send(case.symbol(1, 50, pilots=ALL)[:last + 1 + follow])
        case.idle(gap - 1 - follow)
        case.read(NOISE_LOG, cycle=case.cycle + 400)
        case.send(case.symbol(2, 50, pilots=ALL))

    # Send data on the loaded noise logs
    case.send(case.symbol(3, 50, count=800))
    case.idle(300)
    case.reads([NOISE_LOG, SEQ_ERRORS, STATUS])
    return case, ("pilot symbols cut by a symbol start 1, 23 and 24 cycles after carrier 0's "
                  "last transfer, while its noise commit is in flight, NOISE_LOG reads the "
                  "default loaded by the new symbol, then data")


def noise_cut():
    # Carrier 0 takes 256-QAM, whose LLRs stay below saturation at this noise level
    case = Scenario("noise_cut", seed=1313, snr_db=26)
    case.setup(mods=(3, 1, 2, 0), crbs=(120, 240, 360, 480), n_id=2718, slot=12,
               noise=(0x80, 0xE0))

    # Set the valid flags and commit an estimate on every carrier
    case.send(case.symbol(0, 12, pilots=ALL))
    case.send(case.symbol(1, 12, pilots=ALL))
    case.idle(600)
    case.read(NOISE_LOG, cycle=case.cycle - 250)

    # Cut a data symbol after segment 7 of visit 3, a transfer of carrier 0. The start of
    # the pilot symbol in the next cycle loads the default of 0xE0 for carrier 0 while the
    # cut symbol's last transfers still need the committed estimate in the LLR unit.
    case.send(case.symbol(2, 12, count=3 * SEGMENTS + 8))
    start = case.cycle
    case.read(NOISE_LOG, cycle=start + 400)
    case.write(NOISE, 0x0080, cycle=start + 1000)
    case.send(case.symbol(3, 12, pilots=ALL))

    # Commit again, then cut after segment 7 of visit 1 with a default of 0, which
    # saturates the LLRs of any transfer that takes it
    case.send(case.symbol(4, 12, pilots=ALL))
    case.send(case.symbol(5, 12, count=SEGMENTS + 8))
    case.send(case.symbol(6, 12, count=800))

    # The same cut after segment 7 of visit 1, with the pilot symbol that starts next coming
    # 4 and then 12 cycles after the cut symbol's last transfer, inside the pipeline's reach
    case.send(case.symbol(7, 12, pilots=ALL))
    case.send(case.symbol(8, 12, pilots=ALL))
    case.send(case.symbol(9, 12, count=SEGMENTS + 8))
    case.idle(3)
    case.send(case.symbol(10, 12, pilots=ALL))
    case.send(case.symbol(11, 12, pilots=ALL))
    case.send(case.symbol(12, 12, count=SEGMENTS + 8))
    case.idle(11)
    case.send(case.symbol(13, 12, pilots=ALL, count=800))
    case.idle(300)
    case.reads([NOISE_LOG, SEQ_ERRORS, STATUS])
    return case, ("data symbols cut after segment 7 of visit 3 and of visit 1 by a symbol "
                  "start in the next cycle that loads a noise default of 0xE0 and then 0 for "
                  "carrier 0, and after visit 1 again with the next start 4 and 12 cycles "
                  "after the cut, while the cut symbols' LLRs still take the committed estimate")


CASES = (workload, gaps, overflow, config_change, slot_wrap, pilot_some, seq_error,
         core_reset, reg_reset)
# The one-lane build holds its commit until the next first transfer, so the case is two-lane only
if LANES == 2:
    CASES += (noise_commit,)
CASES += (noise_cut,)
