# Demapper transfer-level model

import os
from dataclasses import dataclass

from . import datapath
from .dmrs import c_init, gold_sequence, element_index, pilot_decision
from .fixed import clamp, log8, to_unsigned

SEGMENTS = 32
VISITS = 198
SYMBOL_TRANSFERS = SEGMENTS * VISITS
CHAINS = 4
CARRIERS = 4
WORDS = 3328

# Lane count, 2 unless DEMAP_LANES says otherwise, as for the RTL. At one lane a transfer
# carries one RE, a carrier has 16 segments of 198 subcarriers and only carriers 0 and 1 are
# served, and an estimate word holds the subcarriers of four consecutive segments.
LANES = int(os.environ.get("DEMAP_LANES", "2"))
if LANES not in (1, 2):
    raise ValueError(f"DEMAP_LANES must be 1 or 2, not {LANES}")
CARRIER_SEGMENTS = SEGMENTS // (2 * LANES)
WORD_TRANSFERS = 4 // LANES

# Register numbers
ID, MOD, WEIGHTS, NOISE, LLR, DMRS, CRB01, CRB23 = range(8)
SLOT, STATUS, SEQ_ERRORS, DROPS, LOOP_CYCLES, NOISE_LOG = range(8, 14)

CONFIG_REGISTERS = (MOD, WEIGHTS, NOISE, LLR, DMRS, CRB01, CRB23)
STATUS_REGISTERS = (SLOT, STATUS, SEQ_ERRORS, DROPS, NOISE_LOG)
RESET_VALUES = {MOD: 0, WEIGHTS: 0x0066009A, NOISE: 0x00009880, LLR: 2,
                DMRS: 0, CRB01: 0, CRB23: 0}
ID_VALUE = 0x44454D00 | LANES
NOISE_LOG_RESET = 0x98

# Timing rules of the generated cases, in clk_core cycles
CONFIG_DELAY = 300
REGISTER_RESET_DELAY = 600
WRITE_AFTER_START = 200
WRITE_BEFORE_SWITCH = 8
WRITE_AFTER_SWITCH = 24
START_AFTER_CORE_RESET = 400
READ_BEFORE = 300
READ_AFTER = 100
OPERATION_SPACING = 60
OPERATION_AFTER_RESET = 200
END_MARGIN = 150


class CaseError(Exception):
    pass


@dataclass(frozen=True)
class Config:
    mods: tuple
    w_time: int
    w_freq: int
    q_log: int
    noise_default: int
    llr_shift: int
    n_id: int
    n_scid: int
    crbs: tuple

    @classmethod
    def from_registers(cls, registers):
        mods = tuple((registers[MOD] >> (2 * c)) & 3 for c in range(CARRIERS))
        crbs = (registers[CRB01] & 0x1FF, (registers[CRB01] >> 16) & 0x1FF,
                registers[CRB23] & 0x1FF, (registers[CRB23] >> 16) & 0x1FF)
        return cls(mods=mods,
                   w_time=registers[WEIGHTS] & 0x1FF,
                   w_freq=(registers[WEIGHTS] >> 16) & 0x1FF,
                   q_log=registers[NOISE] & 0xFF,
                   noise_default=(registers[NOISE] >> 8) & 0xFF,
                   llr_shift=registers[LLR] & 0xF,
                   n_id=registers[DMRS] & 0xFFFF,
                   n_scid=(registers[DMRS] >> 16) & 1,
                   crbs=crbs)


@dataclass
class Operation:
    cycle: int
    kind: str                 # write, read or reset
    register: int = 0
    data: int = 0
    mask: int = 0
    override: tuple = None    # (bits, value) forced into an expected read
    expected: int = None


@dataclass
class Output:
    cycle: int
    ordinal: int
    last: bool
    tag: int
    data: int


class Antenna:
    def __init__(self):
        self.store = [None] * WORDS
        self.last_update = [None] * SEGMENTS
        self.word = None
        self.word_address = None

    def forget(self):
        # Writes in flight at a sequence error or a core reset may be dropped
        self.store = [None] * WORDS

    def forward(self, address, segment, visit, chvalid, samples, config):
        if segment % WORD_TRANSFERS == 0:
            stored = self.store[address]
            self.word = list(stored) if stored is not None else [None] * 4
            self.word_address = address
        if self.word_address != address:
            raise CaseError("odd segment without its even partner")
        frequency = self.last_update[segment] if visit > 0 else None
        lanes = []
        for lane in range(LANES):
            previous = None
            if chvalid:
                previous = self.word[LANES * (segment % WORD_TRANSFERS) + lane]
                if previous is None:
                    raise CaseError("an unwritten estimate reached a prediction")
            h_i, h_q, l_pred = datapath.predict(previous, frequency, config)
            y_i, y_q = samples[lane]
            mf_i, mf_q, power = datapath.matched_filter(h_i, h_q, y_i, y_q)
            lanes.append(dict(h_pred=(h_i, h_q), l_pred=l_pred, mf=(mf_i, mf_q), power=power))
        return lanes

    def backward(self, address, segment, visit, pilot, lanes, samples, decisions, noise):
        for lane in range(LANES):
            state = lanes[lane]
            h_i, h_q = state["h_pred"]
            y_i, y_q = samples[lane]
            x_i, x_q = decisions[lane]
            e_i, e_q, power = datapath.error(h_i, h_q, y_i, y_q, x_i, x_q)
            state["error"] = (e_i, e_q)
            state["errpow"] = power
            if pilot:
                if lane == 0 and LANES == 1 and visit % 2 == 1:
                    # An odd subcarrier takes the new estimate of the even one before it
                    state["new"] = self.last_update[segment]
                elif lane == 0:
                    state["new"] = datapath.pilot_update(y_i, y_q, x_i, x_q, noise)
                else:
                    state["new"] = lanes[0]["new"]
            else:
                state["new"] = datapath.data_update(h_i, h_q, state["l_pred"],
                                                    e_i, e_q, x_i, x_q, noise)
            self.word[LANES * (segment % WORD_TRANSFERS) + lane] = state["new"]
        self.last_update[segment] = lanes[LANES - 1]["new"]

        # Write the word once its last segment is done
        if segment % WORD_TRANSFERS == WORD_TRANSFERS - 1:
            self.store[address] = tuple(self.word)


class Demapper:
    def __init__(self, trace=False):
        self.registers = dict(RESET_VALUES)
        self.antennas = [Antenna() for _ in range(CHAINS)]
        self.outputs = []
        self.trace = [] if trace else None
        self.events = []
        self.symbol_starts = []
        self.switch_starts = []
        self.operation_cycles = []
        self.status_log = {register: [] for register in STATUS_REGISTERS}
        self.uncertain = {register: [] for register in STATUS_REGISTERS}
        self.ordinal = -1
        self.in_reset = False
        self.release_cycle = None
        self.reset_core()

    # Core state

    def reset_core(self):
        self.bank = Config.from_registers(self.registers)
        self.captured = None
        self.current_symbol = 15
        self.open = False
        self.armed = False
        self.count = 0
        self.slot = 0
        self.slot_loaded = False
        self.slot_pending = None
        self.symbol_slot = 0
        self.symbol_loaded = False
        self.sequence = None
        self.carrier_valid = [False] * CARRIERS
        for antenna in self.antennas:
            antenna.forget()
        self.header_pilot = [0] * CARRIERS
        self.noise_log = [NOISE_LOG_RESET] * CARRIERS
        self.noise_energy = [0] * CARRIERS
        self.noise_held = [None] * CARRIERS
        self.noise_pending = [None] * CARRIERS
        self.sequence_errors = 0
        self.sequence_flag = False
        self.overflow_flag = False
        self.counter_clear = 0
        self.events = [event for event in self.events if event[1] == "config"]
        self._close_output()

    def status_values(self):
        pending = self.slot_pending is not None
        flags = sum(1 << c for c in range(CARRIERS) if self.carrier_valid[c])
        return {
            SLOT: self.slot | (self.slot_loaded << 8) | (pending << 9),
            STATUS: flags | (self.overflow_flag << 4) | (self.sequence_flag << 5),
            SEQ_ERRORS: min(self.sequence_errors, 0xFFFF),
            DROPS: 0,
            NOISE_LOG: sum(value << (8 * c) for c, value in enumerate(self.noise_log)),
        }

    # Register side

    def register_read(self, register):
        if register == ID:
            return ID_VALUE
        if register in CONFIG_REGISTERS:
            return self.registers[register]
        if register == LOOP_CYCLES:
            return 0
        if register in STATUS_REGISTERS:
            return self.status_values()[register]
        return 0

    def apply_operation(self, operation, setup):
        cycle = operation.cycle
        if operation.kind == "read":
            operation.expected = self.register_read(operation.register)
            if operation.override is not None:
                bits, value = operation.override
                operation.expected = (operation.expected & ~bits) | value
            return
        if not setup:
            if (self.symbol_starts and cycle - self.symbol_starts[-1] < WRITE_AFTER_START
                    and not self._near_switch(operation)):
                raise CaseError(f"operation at {cycle} too soon after a symbol start")
            self.operation_cycles.append((cycle, operation.kind, operation))
            self._mark_uncertain(operation)
        if operation.kind == "reset":
            self.registers = dict(RESET_VALUES)
            self._schedule(cycle, "config", dict(self.registers), setup)
            return
        register, data = operation.register, operation.data
        if register in CONFIG_REGISTERS:
            self.registers[register] = data
            self._schedule(cycle, "config", dict(self.registers), setup)
        elif register == SLOT:
            if data & 0x7F <= 79:
                self._schedule(cycle, "slot", data & 0x7F, setup)
        elif register == STATUS:
            self._schedule(cycle, "clear", data & 0x30, setup)

    def _near_switch(self, operation, start=None):
        # A configuration write that starts just before or after a bank switch is captured
        # after the switch, because the crossing takes two clk_reg and two clk_core edges,
        # and the hold-off then keeps it out of the old bank until the next symbol start.
        start = self.switch_starts[-1] if start is None and self.switch_starts else start
        return (start is not None and operation.kind == "write"
                and operation.register in CONFIG_REGISTERS
                and -WRITE_BEFORE_SWITCH <= operation.cycle - start <= WRITE_AFTER_SWITCH)

    def _mark_uncertain(self, operation):
        # A status copy may show the old or the new value until the core has the write.
        cycle = operation.cycle
        if operation.kind == "reset":
            for register in STATUS_REGISTERS:
                self.uncertain[register].append((cycle, cycle + REGISTER_RESET_DELAY))
            return
        self.uncertain[STATUS].append((cycle, cycle + CONFIG_DELAY))
        if operation.register == SLOT:
            self.uncertain[SLOT].append((cycle, cycle + CONFIG_DELAY))
        if operation.register == STATUS:
            for bit, register in ((0x20, SEQ_ERRORS), (0x10, DROPS)):
                if operation.data & bit:
                    self.uncertain[register].append((cycle, cycle + CONFIG_DELAY))

    def _schedule(self, cycle, kind, payload, setup):
        due = -1 if setup else cycle + CONFIG_DELAY
        self.events.append((due, kind, payload))

    def _apply_events(self, cycle):
        remaining = []
        for due, kind, payload in self.events:
            if due > cycle:
                remaining.append((due, kind, payload))
            elif kind == "config":
                self.captured = Config.from_registers(payload)
            elif kind == "slot":
                self.slot_pending = payload
            elif kind == "clear":
                if payload & 0x10:
                    self.overflow_flag = False
                if payload & 0x20:
                    self.sequence_flag = False
                self.counter_clear = payload
        self.events = remaining

    def _clear_counters(self):
        # A clear restarts its counter after the cycle's events, so an error in the same cycle
        # is not counted, while it sets the flag that was cleared before them
        if self.counter_clear & 0x20:
            self.sequence_errors = 0
        self.counter_clear = 0

    # Symbol tracking

    def _count_error(self):
        self.sequence_errors += 1
        self.sequence_flag = True
        self.carrier_valid = [False] * CARRIERS
        for antenna in self.antennas:
            antenna.forget()

    def _close_output(self):
        if self.outputs and self.outputs[-1].ordinal == self.ordinal:
            self.outputs[-1].last = True

    def _start_symbol(self, cycle, symbol):
        if self.release_cycle is not None and cycle - self.release_cycle < START_AFTER_CORE_RESET:
            raise CaseError(f"symbol start at {cycle} too soon after a core reset")
        switching = self.captured is not None
        for written, kind, operation in self.operation_cycles:
            delay = REGISTER_RESET_DELAY if kind == "reset" else CONFIG_DELAY
            if switching and self._near_switch(operation, cycle):
                continue
            if written <= cycle < written + delay:
                raise CaseError(f"symbol start at {cycle} inside the window of the write at {written}")
        if self.open:
            self._count_error()
        self._close_output()
        if self.captured is not None:
            self.bank = self.captured
            self.captured = None
        self.current_symbol = symbol
        self.open = True
        self.armed = True
        self.count = 0
        if symbol == 0:
            if self.slot_pending is not None:
                self.slot = self.slot_pending
                self.slot_pending = None
                self.slot_loaded = True
            else:
                self.slot = (self.slot + 1) % 80
        self.symbol_slot = self.slot
        self.symbol_loaded = self.slot_loaded
        self.ordinal += 1
        self.symbol_starts.append(cycle)
        if switching:
            self.switch_starts.append(cycle)
        self.sequence = None

    def _track(self, cycle, tag):
        segment = tag & 31
        symbol = (tag >> 6) & 15
        if segment == 0 and symbol != self.current_symbol:
            self._start_symbol(cycle, symbol)
            return True
        if self.open and segment == self.count % SEGMENTS and symbol == self.current_symbol:
            return True
        if self.armed:
            self._count_error()
            self._close_output()
        self.open = False
        self.armed = False
        return False

    # Datapath of one accepted transfer

    def _pilot_sequence(self):
        if self.sequence is None:
            seed = c_init(self.symbol_slot, self.current_symbol, self.bank.n_id, self.bank.n_scid)
            self.sequence = gold_sequence(seed)
        return self.sequence

    def _transfer(self, cycle, tag, samples):
        config = self.bank
        n = self.count
        segment, visit = n % SEGMENTS, n // SEGMENTS
        carrier = segment // CARRIER_SEGMENTS
        pilot = (tag >> 5) & 1
        reference = pilot and (LANES == 2 or visit % 2 == 0)
        chvalid = self.carrier_valid[carrier]
        carrier_first = visit == 0 and segment % CARRIER_SEGMENTS == 0
        carrier_last_segment = segment % CARRIER_SEGMENTS == CARRIER_SEGMENTS - 1
        carrier_last = visit == VISITS - 1 and carrier_last_segment
        address = (segment // WORD_TRANSFERS) * VISITS + visit

        # Load the noise log at the carrier's first transfer
        if carrier_first:
            self.header_pilot[carrier] = pilot
            self.noise_energy[carrier] = 0
            if not chvalid:
                self.noise_log[carrier] = config.noise_default
            elif self.noise_held[carrier] is not None:
                self.noise_log[carrier] = self.noise_held[carrier]
            self.noise_held[carrier] = None
        noise = self.noise_log[carrier]

        # Predict and filter in every chain
        chains = []
        for chain, antenna in enumerate(self.antennas):
            chains.append(antenna.forward(address, segment, visit, chvalid, samples[chain], config))

        # Combine and decide per lane
        combined = []
        for lane in range(LANES):
            sum_i = sum(chains[chain][lane]["mf"][0] for chain in range(CHAINS))
            sum_q = sum(chains[chain][lane]["mf"][1] for chain in range(CHAINS))
            power = sum(chains[chain][lane]["power"] for chain in range(CHAINS))
            combined.append((sum_i, sum_q, power))
        if reference:
            m = element_index(config.crbs[carrier], segment, visit, LANES)
            decisions = [pilot_decision(self._pilot_sequence(), m), (0, 0)][:LANES]
        elif pilot:
            decisions = [(0, 0)]
        else:
            decisions = [datapath.slicer(*combined[lane], config.mods[carrier])
                         for lane in range(LANES)]

        # Update every chain
        for chain, antenna in enumerate(self.antennas):
            antenna.backward(address, segment, visit, pilot, chains[chain], samples[chain], decisions, noise)

        # Add the pilot error power
        if reference and chvalid:
            self.noise_energy[carrier] += sum(chains[chain][0]["errpow"] for chain in range(CHAINS))

        # Normalize and form the LLRs
        lane_llrs = []
        normalized = []
        for lane in range(LANES):
            sum_i, sum_q, power = combined[lane]
            z_i, z_q = datapath.normalize(sum_i, sum_q, power)
            normalized.append((z_i, z_q))
            if chvalid and not pilot:
                values = datapath.llrs(z_i, z_q, power, noise, config.mods[carrier], config.llr_shift)
            else:
                values = [0] * 8
            lane_llrs.append(values)
        data = 0
        for lane in range(LANES):
            for index, value in enumerate(lane_llrs[lane]):
                data |= to_unsigned(value, 8) << (64 * lane + 8 * index)
        out_tag = ((self.symbol_slot & 7) << 13 | (n == 0) << 12 | carrier << 10
                   | self.current_symbol << 6 | self.header_pilot[carrier] << 5 | segment)
        self.outputs.append(Output(cycle, self.ordinal, False, out_tag, data))

        # Commit the noise and set the valid flag at the carrier's last transfer
        # At one lane the estimate is held from the last even visit, armed by the last
        # transfer and taken at the carrier's next first transfer
        if LANES == 1 and reference and chvalid and visit == VISITS - 2 and carrier_last_segment:
            self.noise_pending[carrier] = clamp(log8(self.noise_energy[carrier]) - 21, 0, 255)
        if carrier_last and pilot:
            if chvalid and LANES == 1:
                self.noise_held[carrier] = self.noise_pending[carrier]
            elif chvalid:
                self.noise_log[carrier] = clamp(log8(self.noise_energy[carrier]) - 21, 0, 255)
            if self.symbol_loaded:
                self.carrier_valid[carrier] = True

        if self.trace is not None:
            self.trace.append(dict(cycle=cycle, ordinal=self.ordinal, n=n, segment=segment,
                                   visit=visit, pilot=pilot, chvalid=chvalid, noise=noise,
                                   chains=chains, combined=combined, decisions=decisions,
                                   normalized=normalized, llrs=lane_llrs, tag=out_tag))

        self.count += 1
        if self.count == SYMBOL_TRANSFERS:
            self.open = False
            self._close_output()

    # Whole case

    def run(self, lines, operations):
        pending = list(operations)
        for first, second in zip(pending, pending[1:]):
            spacing = OPERATION_AFTER_RESET if first.kind == "reset" else OPERATION_SPACING
            if second.cycle > 0 and second.cycle - first.cycle < spacing:
                raise CaseError(f"register operation at {second.cycle} follows too closely")
        index = 0
        while index < len(pending) and pending[index].cycle == 0:
            self.apply_operation(pending[index], setup=True)
            index += 1
        self._apply_events(0)
        previous = None
        for cycle, line in enumerate(lines):
            while index < len(pending) and pending[index].cycle == cycle:
                self.apply_operation(pending[index], setup=False)
                index += 1
            self._apply_events(cycle)
            self._step(cycle, line)
            self._clear_counters()
            previous = self._log_status(cycle, previous)
        if index < len(pending) or (pending and pending[-1].cycle > len(lines) - END_MARGIN):
            raise CaseError("register operations too close to the end of the stimulus")
        self._close_output()
        self._check_reads(operations)
        return self.outputs

    def _step(self, cycle, line):
        ready, reset_n, valid, tag, samples = line
        if not reset_n:
            if not self.in_reset:
                if any(event[1] != "config" for event in self.events):
                    raise CaseError("a SLOT or STATUS write is in flight at a core reset")
                for register in STATUS_REGISTERS:
                    self.uncertain[register].append((cycle, cycle + 64))
            self.in_reset = True
            self.reset_core()
            return
        if self.in_reset:
            self.in_reset = False
            self.release_cycle = cycle
            self.events = [event for event in self.events if event[1] != "config"]
            self.bank = Config.from_registers(self.registers)
        if valid and self._track(cycle, tag):
            self._transfer(cycle, tag, samples)

    def _log_status(self, cycle, previous):
        values = self.status_values()
        if values != previous:
            for register in STATUS_REGISTERS:
                if previous is None or values[register] != previous[register]:
                    self.status_log[register].append(cycle)
        return values

    def _check_reads(self, operations):
        for op in operations:
            if op.kind != "read" or op.register not in STATUS_REGISTERS or op.mask == 0:
                continue
            low, high = op.cycle - READ_BEFORE, op.cycle + READ_AFTER
            changes = [c for c in self.status_log[op.register] if low <= c <= high and c > 0]
            windows = [w for w in self.uncertain[op.register] if w[0] < high and w[1] > low]
            if changes or windows:
                raise CaseError(f"read of register {op.register} at {op.cycle} is not stable")
