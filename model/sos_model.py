# Siquijor-SOS reference model

from collections import deque

ROWS = 128
SEGMENTS = 16
WORDS = ROWS * SEGMENTS
BANKS = 8
POSITIONS = 256
ROW = 0
COLUMN = 1
SIDE_NAMES = ("row", "column")
READ_LATENCY = 6
BUFFER_DEPTH = 2
READOUT_CREDITS = 8
FILL_AFTER_READOUT = 2

HEX_DIGITS = "0123456789abcdef"
NIBBLE_VALUE = {digit: (index - 16 if index & 8 else index) for index, digit in enumerate(HEX_DIGITS)}


class ModelError(AssertionError):
    pass


def saturate(value):
    if value > 7:
        return 7
    if value < -8:
        return -8
    return value


def word_index(row, segment):
    return row * SEGMENTS + segment


def bank_of(index):
    return (index // SEGMENTS + index % SEGMENTS) % BANKS


def describe(index):
    return f"({index // SEGMENTS}, {index % SEGMENTS})"


# Access tables
def row_access(position):
    row = position >> 1
    half = position & 1
    return tuple(word_index(row, 8 * half + lane) for lane in range(8))


def column_access(position):
    segment = position >> 4
    block = position & 15
    return tuple(word_index(8 * block + lane, segment) for lane in range(8))


def access_position(side, index):
    row = index // SEGMENTS
    segment = index % SEGMENTS
    if side == ROW:
        return 2 * row + (segment >> 3)
    return 16 * segment + (row >> 3)


ACCESS_WORDS = (
    tuple(row_access(position) for position in range(POSITIONS)),
    tuple(column_access(position) for position in range(POSITIONS)),
)
BANK = tuple(bank_of(index) for index in range(WORDS))
BANK_WORDS = tuple(
    tuple(tuple(sorted(words, key=BANK.__getitem__)) for words in table)
    for table in ACCESS_WORDS
)
POSITION = tuple(tuple(access_position(side, index) for index in range(WORDS)) for side in (ROW, COLUMN))


# Port word conversion
def port_values(data):
    """Signed values of a 256-bit port word, value n from bits [4n+3:4n]."""
    return [NIBBLE_VALUE[digit] for digit in reversed(format(data, "064x"))]


def port_word(values):
    return int("".join(HEX_DIGITS[value & 15] for value in reversed(values)), 16)


def pack_words(side, words):
    """Port word of the eight words of one access, given in lane order."""
    if side == ROW:
        values = [value for word in words for value in word]
    else:
        values = [words[lane][column] for column in range(8) for lane in range(8)]
    return port_word(values)


def unpack_words(side, data):
    values = port_values(data)
    if side == ROW:
        return [values[8 * lane:8 * lane + 8] for lane in range(8)]
    return [values[lane::8] for lane in range(8)]


def values_to_words(values):
    """Words (r, g) of a data set given as values[r][c]."""
    return [list(values[row][8 * segment:8 * segment + 8]) for row in range(ROWS) for segment in range(SEGMENTS)]


def words_to_values(words):
    return [[value for segment in range(SEGMENTS) for value in words[word_index(row, segment)]] for row in range(ROWS)]


def hard_decisions(words, position):
    """hd_data of a row position: bit j is the sign of value j of the row half."""
    bits = 0
    for lane, index in enumerate(ACCESS_WORDS[ROW][position]):
        for column, value in enumerate(words[index]):
            if value < 0:
                bits |= 1 << (8 * lane + column)
    return bits


class Entry:
    __slots__ = ("base", "change", "first")

    def __init__(self, base):
        self.base = base
        self.change = None
        self.first = None


class Side:
    def __init__(self, name, tracker):
        self.name = name
        self.tracker = tracker
        self.rq_ready = 0
        self.wb_ready = 0
        self.rd_valid = 0
        self.rd_data = 0
        self.rd_idx = 0
        self.clear()

    def clear(self):
        self.reads = 0
        self.accepted = 0
        self.issued = 0
        self.returned = 0
        self.buffer = deque()
        self.pipeline = deque()
        self.window_stalls = 0
        self.blocked_cycles = 0
        self.reserve_stalls = 0

    def outstanding(self, index, side):
        distance = (POSITION[side][index] - self.issued) % POSITIONS
        return distance < self.reads - self.issued


class DataSet:
    """One data set on its way through a bank set, with its figures."""

    def __init__(self, name, words, iterations, early_stall, requested):
        self.name = name
        self.initial = [list(word) for word in words]
        self.iterations = iterations
        self.early_stall = early_stall
        self.fill_requested = requested
        self.fill_complete = None
        self.hold_reason = None
        self.bank_set = None
        self.swap = None
        self.decode_end = None
        self.final = None
        self.window_stalls = (0, 0)
        self.blocked_cycles = (0, 0)
        self.readout_start = None
        self.readout_end = None
        self.readout_issued = 0
        self.readout_taken = 0
        self.read_cycles = []
        self.taken_cycles = []

    @property
    def set_cycles(self):
        if self.decode_end is None:
            return None
        return self.decode_end - self.swap


class Beat:
    __slots__ = ("data_set", "position", "issue", "data", "last")

    def __init__(self, data_set, position, issue, data):
        self.data_set = data_set
        self.position = position
        self.issue = issue
        self.data = data
        self.last = int(position == POSITIONS - 1)


class SosModel:
    """Main-clock side of Siquijor-SOS, one call of step() per clk cycle."""

    def __init__(self, win_depth=4, revision="A", row_tracker=16, column_tracker=48):
        if revision not in ("A", "B"):
            raise ValueError(f"unknown revision {revision}")
        self.win_depth = win_depth
        self.revision = revision
        self.cycle = 0
        self.row = Side("row", row_tracker)
        self.column = Side("column", column_tracker)
        self.sides = (self.row, self.column)

        # Bank sets and windows
        self.memory = [[[0] * 8 for _ in range(WORDS)] for _ in range(2)]
        self.bank_sets = [None, None]
        self.active = None
        self.windows = [{} for _ in range(BANKS)]
        self.occupancy = [0] * BANKS
        self.column_first = False
        self.max_occupancy = 0
        self.early_stall = 0
        self.early_stall_changes = {}
        self.taken_now = [0] * BANKS
        self.freed_now = [0] * BANKS
        self.issued_now = (False, False)

        # Fill, readout and hard decisions
        self.fills = deque()
        self.fill_holds = []
        self.data_sets = []
        self.readout_queue = deque()
        self.readout = None
        self.last_readout_read = -1
        self.beats = deque()
        self.hd_valid = 0
        self.hd_data = 0
        self.hd_last = 0

    @property
    def depth(self):
        if self.revision == "B" and self.early_stall:
            return self.win_depth - 1
        return self.win_depth

    def add_fill(self, cycle, values, iterations=4, early_stall=0, name=None):
        """Make a data set's fill complete in the given cycle, or later if the interlock holds it."""
        if not 1 <= iterations <= 15:
            raise ValueError(f"iteration count {iterations} is reserved")
        if name is None:
            name = f"set {len(self.data_sets)}"
        data_set = DataSet(name, values_to_words(values), iterations, int(early_stall), cycle)
        self.data_sets.append(data_set)
        self.fills.append(data_set)
        return data_set

    def set_early_stall(self, cycle, value):
        """Load the early-stall flop in the given cycle, as the fill does when it takes a configuration word."""
        self.early_stall_changes[cycle] = int(value)

    def step(self, row_rq_valid=0, row_wb_valid=0, row_wb_data=0,
             col_rq_valid=0, col_wb_valid=0, col_wb_data=0, hd_ready=0):
        cycle = self.cycle
        row, column = self.sides
        read = (bool(row_rq_valid and row.rq_ready), bool(col_rq_valid and column.rq_ready))
        write_back = (bool(row_wb_valid and row.wb_ready), bool(col_wb_valid and column.wb_ready))
        taken = [0] * BANKS
        freed = [0] * BANKS
        issuing = (bool(row.buffer) and not read[ROW], bool(column.buffer) and not read[COLUMN])

        if self.active is not None:
            memory = self.memory[self.active]

            # Issue buffered write-backs, row first
            for side in (ROW, COLUMN):
                if issuing[side]:
                    self._issue(memory, side, freed, cycle)

            # Serve reads after the writes
            row_words = ACCESS_WORDS[ROW][row.reads % POSITIONS] if read[ROW] else ()
            for side in (ROW, COLUMN):
                if read[side]:
                    self._read(memory, side, row_words, taken, cycle)
            for side in (ROW, COLUMN):
                if read[side]:
                    self.sides[side].reads += 1

        # Buffer accepted write-backs
        for side, data in ((ROW, row_wb_data), (COLUMN, col_wb_data)):
            state = self.sides[side]
            if write_back[side]:
                state.buffer.append(data)
                state.accepted += 1
                if len(state.buffer) > BUFFER_DEPTH:
                    raise ModelError(f"cycle {cycle}: {state.name} write-back buffer overflow")
            state.returned += state.rd_valid

        # Count window entries
        for bank in range(BANKS):
            self.occupancy[bank] += taken[bank] - freed[bank]
            if self.occupancy[bank] != len(self.windows[bank]):
                raise ModelError(f"cycle {cycle}: bank {bank} occupancy count lost track of its entries")
            if self.occupancy[bank] > self.win_depth:
                raise ModelError(f"cycle {cycle}: bank {bank} holds {self.occupancy[bank]} entries, "
                                 f"more than WIN_DEPTH {self.win_depth}")
        self.max_occupancy = max(self.max_occupancy, max(self.occupancy))
        self.taken_now = taken
        self.freed_now = freed
        self.issued_now = issuing

        self._check_decode_end(cycle)
        self._run_readout(cycle, hd_ready)
        self._run_fill(cycle)
        self._run_swap(cycle)
        if cycle in self.early_stall_changes:
            self.early_stall = self.early_stall_changes.pop(cycle)

        # Pass an unused row reservation to the column for one cycle
        self.column_first = bool(row.rq_ready and not row_rq_valid)
        self._update_ports(cycle)
        self.cycle = cycle + 1

    # Decoder accesses

    def _issue(self, memory, side, freed, cycle):
        state = self.sides[side]
        data = state.buffer.popleft()
        position = state.issued % POSITIONS
        for index, new in zip(ACCESS_WORDS[side][position], unpack_words(side, data)):
            freed[BANK[index]] += self._write_word(memory, index, side, new, cycle)
        state.issued += 1

    def _write_word(self, memory, index, side, new, cycle):
        window = self.windows[BANK[index]]
        entry = window.get(index)

        # Write a word without an entry as it is
        if entry is None:
            other = 1 - side
            if self.sides[other].outstanding(index, other):
                raise ModelError(f"cycle {cycle}: {SIDE_NAMES[side]} write-back of word {describe(index)} "
                                 f"without an entry while the {SIDE_NAMES[other]} side holds it")
            memory[index] = new
            return 0

        # Keep the change of the first write-back
        if entry.first is None:
            memory[index] = new
            entry.change = [value - base for value, base in zip(new, entry.base)]
            entry.first = side
            return 0

        # Merge the second write-back and free the entry
        if entry.first == side:
            raise ModelError(f"cycle {cycle}: second {SIDE_NAMES[side]} write-back to word {describe(index)}")
        memory[index] = [saturate(value + change) for value, change in zip(new, entry.change)]
        del window[index]
        return 1

    def _read(self, memory, side, row_words, taken, cycle):
        state = self.sides[side]
        other = 1 - side
        holder = self.sides[other]
        position = state.reads % POSITIONS
        words = ACCESS_WORDS[side][position]
        for index in words:
            bank = BANK[index]
            window = self.windows[bank]
            if index in window:
                raise ModelError(f"cycle {cycle}: {state.name} read of word {describe(index)}, which has an entry")

            # Row and column reading one word in one cycle share one entry
            joint = side == COLUMN and index in row_words
            if joint or holder.outstanding(index, other):
                window[index] = Entry(memory[index])
                taken[bank] += 1
        data = pack_words(side, [memory[index] for index in words])
        state.pipeline.append((cycle + READ_LATENCY, data, position))

    # Data-set sequence

    def _check_decode_end(self, cycle):
        if self.active is None:
            return
        data_set = self.bank_sets[self.active]
        if data_set.decode_end is not None:
            return
        if self.row.issued + self.column.issued == 2 * POSITIONS * data_set.iterations:
            data_set.decode_end = cycle
            data_set.final = list(self.memory[self.active])
            data_set.window_stalls = (self.row.window_stalls, self.column.window_stalls)
            data_set.blocked_cycles = (self.row.blocked_cycles, self.column.blocked_cycles)
            self.readout_queue.append(data_set)

    def _run_readout(self, cycle, hd_ready):
        # Start the next readout
        if self.readout is None and self.readout_queue:
            data_set = self.readout_queue[0]
            if data_set.decode_end < cycle and self.last_readout_read < cycle:
                self.readout = self.readout_queue.popleft()
                data_set.readout_start = cycle

        # Issue a read while fewer than eight beats wait, of any set
        data_set = self.readout
        if data_set is not None and len(self.beats) < READOUT_CREDITS:
            position = data_set.readout_issued
            bits = hard_decisions(self.memory[data_set.bank_set], position)
            self.beats.append(Beat(data_set, position, cycle, bits))
            data_set.read_cycles.append(cycle)
            data_set.readout_issued += 1
            if data_set.readout_issued == POSITIONS:
                data_set.readout_end = cycle
                self.last_readout_read = cycle
                self.readout = None

        # Hand over the beat on hd_*
        if self.hd_valid and hd_ready:
            beat = self.beats.popleft()
            beat.data_set.readout_taken += 1
            beat.data_set.taken_cycles.append(cycle)

    def _run_fill(self, cycle):
        if not self.fills or self.fills[0].fill_requested > cycle:
            return
        data_set = self.fills[0]
        target = 0 if self.active is None else 1 - self.active
        held = self.bank_sets[target]

        # Hold the fill behind the readout of the idle set
        reason = None
        if held is not None:
            if held.swap is None:
                reason = f"bank set {target} still waits for its swap"
            elif held.readout_end is None or cycle < held.readout_end + FILL_AFTER_READOUT:
                reason = f"readout of {held.name} from bank set {target} not finished"
        if reason is not None:
            data_set.hold_reason = reason
            return

        self.fills.popleft()
        self.memory[target] = [list(word) for word in data_set.initial]
        self.bank_sets[target] = data_set
        data_set.bank_set = target
        data_set.fill_complete = cycle
        if cycle > data_set.fill_requested:
            self.fill_holds.append((data_set.name, data_set.fill_requested, cycle, data_set.hold_reason))

    def _run_swap(self, cycle):
        idle = 0 if self.active is None else 1 - self.active
        waiting = self.bank_sets[idle]
        if waiting is None or waiting.swap is not None:
            return
        if self.active is not None:
            current = self.bank_sets[self.active]
            if current.decode_end is None or current.decode_end >= cycle:
                return

        # Start the filled set with empty trackers, buffers and windows
        for state in self.sides:
            if state.buffer or state.pipeline:
                raise ModelError(f"cycle {cycle}: swap with {state.name} accesses in flight")
            state.clear()
        if any(self.windows):
            raise ModelError(f"cycle {cycle}: swap with window entries left")
        self.active = idle
        waiting.swap = cycle
        if self.revision == "B":
            self.early_stall = waiting.early_stall

    # Flops for the next cycle

    def _update_ports(self, cycle):
        row, column = self.sides
        data_set = None if self.active is None else self.bank_sets[self.active]
        if data_set is None:
            row.rq_ready = column.rq_ready = row.wb_ready = column.wb_ready = 0
        else:
            total = POSITIONS * data_set.iterations
            depth = self.depth
            row_words = BANK_WORDS[ROW][row.reads % POSITIONS]
            column_words = BANK_WORDS[COLUMN][column.reads % POSITIONS]
            need_row = [int(column.outstanding(index, COLUMN)) for index in row_words]
            need_column = [int(row.outstanding(index, ROW)) for index in column_words]
            joint = [int(row_index == column_index) for row_index, column_index in zip(row_words, column_words)]

            # The first side's raised ready reserves the entries that its read could take
            if self.column_first:
                column.rq_ready = self._read_ready(column, total, column_words, need_column, None, joint, depth)
                reserve = None
                if column.rq_ready:
                    reserve = [need + shared for need, shared in zip(need_column, joint)]
                row.rq_ready = self._read_ready(row, total, row_words, need_row, reserve, joint, depth)
            else:
                row.rq_ready = self._read_ready(row, total, row_words, need_row, None, joint, depth)
                reserve = None
                if row.rq_ready:
                    reserve = [need + shared for need, shared in zip(need_row, joint)]
                column.rq_ready = self._read_ready(column, total, column_words, need_column, reserve, joint, depth)

            for state in self.sides:
                state.wb_ready = int(len(state.buffer) <= 1 and state.returned > state.accepted)

        # Present read data
        for state in self.sides:
            if state.pipeline and state.pipeline[0][0] == cycle + 1:
                _, state.rd_data, state.rd_idx = state.pipeline.popleft()
                state.rd_valid = 1
            else:
                state.rd_valid = 0

        # Present the next hard-decision beat
        if self.beats and self.beats[0].issue + READ_LATENCY <= cycle + 1:
            beat = self.beats[0]
            self.hd_valid = 1
            self.hd_data = beat.data
            self.hd_last = beat.last
        else:
            self.hd_valid = 0

    def _read_ready(self, state, total, words, need, reserve, joint, depth):
        if state.reads >= total or state.reads - state.issued >= state.tracker or len(state.buffer) > 1:
            return 0
        occupancy = self.occupancy

        # Block a word that already has an entry
        for bank, index in enumerate(words):
            if index in self.windows[bank]:
                state.blocked_cycles += 1
                state.window_stalls += 1
                return 0

        # Check only the banks in which the read can take an entry. Early
        # stall can leave a bank above the depth, and that bank must not hold
        # back a read that takes nothing in it.
        for bank in range(BANKS):
            if need[bank] and occupancy[bank] + need[bank] > depth:
                state.window_stalls += 1
                return 0
        if reserve is not None:
            for bank in range(BANKS):
                if (need[bank] or joint[bank]) and occupancy[bank] + need[bank] + reserve[bank] > depth:
                    state.window_stalls += 1
                    state.reserve_stalls += 1
                    return 0
        return 1

