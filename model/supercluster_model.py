import dataclasses

# SIZES AND CONSTANTS
ETA_COUNT = 32
PHI_COUNT = 72
ROWS = 36
COLUMNS = 16
TILES = 4
SEEDS_KEPT = 16
MAX_SWEEPS = 8
MAX_SUPERCLUSTERS = 12
EVENT_WORDS = 288
EVENT_PERIOD = 324
SUM_MAX = (1 << 22) - 1

SIGNATURE = 0xA5C33C5A
OPCODE_WRITE = 1
OPCODE_READ = 2
TARGET_CONTROL = 0
TARGET_WINDOW = 1
TARGET_CALIBRATION = 2
TARGET_SIZE = {TARGET_CONTROL: 4, TARGET_WINDOW: 64, TARGET_CALIBRATION: 256}
MAX_COUNT = 32
READBACK_QUEUE = 4

THRESHOLDS_RESET = 0x00010004
THRESHOLDS_MASK = 0x83FF03FF
MASK_ENABLE = 1 << 31
WINDOW_RESET = 0x21
IDENTITY_BASE = 0x5CB00500
MASK_FLAG = 1 << 15

FLAG_FRAMING = 1 << 0
FLAG_PACKET = 1 << 1
FLAG_SEED_OVERFLOW = 1 << 2
FLAG_SC_OVERFLOW = 1 << 4
FLAG_SWEEP_LIMIT = 1 << 5
FLAG_MASKED = 1 << 6
STATUS_PORTS = 0x3F

# Assumed bounds for the stream checks. Outputs of an event leave within this many cycles of its
# last word, and reset reaches the ingest this many cycles after rst_n falls.
EVENT_FLIGHT = 700
RESET_DEPTH = 4
CALIBRATION_WRITE_DELAY = 100

# Readback timing (interface, control registers). A read header at the pins in cycle e forms its first word in cycle
# e + 4 at the earliest, and two cycles after the last word of the read ahead of it. A word held back by an event's
# output burst holds up the next one for as many cycles as the burst lasts.
READ_FIRST_WORD = 4
READ_AFTER_PREVIOUS = 2
OUTPUT_BURST = MAX_SUPERCLUSTERS + 1
TABLE_READ_SLACK = 100
TABLE_ITEM_CYCLES = 6


class Ambiguous(Exception):
    """The stimulus makes the expected output depend on timing the specification leaves free."""


@dataclasses.dataclass
class Config:
    seed_threshold: int = THRESHOLDS_RESET & 0x3FF
    neighbour_threshold: int = (THRESHOLDS_RESET >> 16) & 0x3FF
    window: list = dataclasses.field(default_factory=lambda: [WINDOW_RESET] * 64)
    calibration: list = dataclasses.field(default_factory=lambda: [None] * 256)
    mask_enable: bool = False

    @classmethod
    def from_thresholds(cls, register, window, calibration):
        return cls(register & 0x3FF, (register >> 16) & 0x3FF, list(window), list(calibration),
                   bool(register & MASK_ENABLE))


@dataclasses.dataclass
class Cluster:
    tile: int
    index: int
    et: int
    eta: int
    phi: int

    @property
    def ident(self):
        return 16 * self.tile + self.index


@dataclasses.dataclass
class Supercluster:
    raw: int
    eta: int
    phi: int
    size: int
    members: list

    @property
    def calibration_address(self):
        return calibration_address(self.raw, self.eta)

    def word(self, calibrated):
        return calibrated | self.raw << 22 | self.eta << 44 | self.phi << 49 | self.size << 56


@dataclasses.dataclass
class TileReport:
    seeds_found: int
    seeds_kept: int
    partials_sent: int
    seed_positions: list


@dataclasses.dataclass
class EventResult:
    tiles: list
    sweeps: int
    flags: int
    clusters: list
    superclusters: list
    labels: list

    @property
    def seed_overflow(self):
        return bool(self.flags & FLAG_SEED_OVERFLOW)

    @property
    def sc_overflow(self):
        return bool(self.flags & FLAG_SC_OVERFLOW)

    @property
    def sweep_limit(self):
        return bool(self.flags & FLAG_SWEEP_LIMIT)

    def trailer(self, event_number, sent):
        return (event_number & 0xFF | sent << 8 | self.sc_overflow << 12 | self.seed_overflow << 13
                | self.sweep_limit << 15 | self.sweeps << 16)


# EVENT LAYOUT
def words_to_towers(words):
    towers = [[0] * ETA_COUNT for _ in range(PHI_COUNT)]
    for w, word in enumerate(words):
        for i in range(8):
            towers[w // 4][8 * (w % 4) + i] = (word >> (16 * i)) & 0xFFFF
    return towers


def towers_to_words(towers):
    words = []
    for w in range(EVENT_WORDS):
        word = 0
        for i in range(8):
            word |= (towers[w // 4][8 * (w % 4) + i] & 0xFFFF) << (16 * i)
        words.append(word)
    return words


# TOWER MASK
def mask_towers(towers):
    """Towers flagged in bit 15 with their ET cleared and their flags kept."""
    return [[tower & ~0x3FF if tower & MASK_FLAG else tower for tower in row] for row in towers]


# TILE GEOMETRY
def to_global(tile, column, row):
    eta = ETA_COUNT - 1 - column if tile & 1 else column
    phi = PHI_COUNT - 1 - row if tile & 2 else row
    return eta, phi % PHI_COUNT


def to_local(eta, phi):
    eh = 1 if eta >= 16 else 0
    ph = 1 if phi >= 36 else 0
    column = 31 - eta if eh else eta
    row = 71 - phi if ph else phi
    return 2 * ph + eh, column, row


def split_tiles(towers):
    arrays = []
    for tile in range(TILES):
        array = [[0] * COLUMNS for _ in range(ROWS)]
        for row in range(ROWS):
            for column in range(COLUMNS):
                eta, phi = to_global(tile, column, row)
                array[row][column] = towers[phi][eta] & 0x3FF
        arrays.append(array)
    return arrays


def with_halo(arrays, tile):
    own = arrays[tile]
    eta_neighbour = arrays[tile ^ 1]
    phi_neighbour = arrays[tile ^ 2]
    diagonal = arrays[tile ^ 3]
    padded = [[0] * (COLUMNS + 2) for _ in range(ROWS + 2)]
    for row in range(ROWS):
        padded[row + 1][1:COLUMNS + 1] = own[row]
        padded[row + 1][COLUMNS + 1] = eta_neighbour[row][COLUMNS - 1]
    for column in range(COLUMNS):
        padded[ROWS + 1][column + 1] = phi_neighbour[ROWS - 1][column]
        padded[0][column + 1] = phi_neighbour[0][column]
    padded[ROWS + 1][COLUMNS + 1] = diagonal[ROWS - 1][COLUMNS - 1]
    padded[0][COLUMNS + 1] = diagonal[0][COLUMNS - 1]
    return padded


def _positions(tile):
    # Global position p = 32 phi + eta of every halo-padded place. Column -1 holds no tower.
    positions = [[-1] * (COLUMNS + 2) for _ in range(ROWS + 2)]
    for row in range(-1, ROWS + 1):
        for column in range(0, COLUMNS + 1):
            eta, phi = to_global(tile, column, row)
            positions[row + 1][column + 1] = 32 * phi + eta
    return positions


POSITIONS = [_positions(tile) for tile in range(TILES)]
NEIGHBOURS = [(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1) if dr or dc]


# SEED FINDING
def find_seeds(tile, padded, seed_threshold):
    positions = POSITIONS[tile]
    seeds = []
    for row in range(ROWS):
        for column in range(COLUMNS):
            et = padded[row + 1][column + 1]
            if et == 0 or et < seed_threshold:
                continue
            own = positions[row + 1][column + 1]
            for dr, dc in NEIGHBOURS:
                other = padded[row + 1 + dr][column + 1 + dc]
                if et < other or (et == other and own < positions[row + 1 + dr][column + 1 + dc]):
                    break
            else:
                seeds.append((row, column, et))
    return seeds


# GROWTH
def sweep(tile, et, padded_labels, neighbour_threshold):
    old = padded_labels
    new = []
    changed = False
    for row in range(ROWS):
        above, middle, below = old[row], old[row + 1], old[row + 2]
        line = []
        for column in range(COLUMNS):
            label = middle[column + 1]
            if et[row][column] >= neighbour_threshold:
                best = max(above[column], above[column + 1], above[column + 2],
                           middle[column], label, middle[column + 2],
                           below[column], below[column + 1], below[column + 2])
                if best != label:
                    changed = True
                label = best
            line.append(label)
        new.append(line)
    return new, changed


def label_of(et, tile, index):
    return (et & 0x3FF) << 6 | tile << 4 | index


# ACCUMULATION AND PARTIAL RETURN
def accumulate(tile, et, labels):
    """Own slots by seed index, and partial slots by neighbour link (owner xor tile, less one) and seed index."""
    own = [0] * SEEDS_KEPT
    partial = [[0] * SEEDS_KEPT for _ in range(3)]
    for row in range(ROWS):
        for column in range(COLUMNS):
            label = labels[row][column]
            if label == 0:
                continue
            owner = (label >> 4) & 3
            index = label & 15
            value = et[row][column]
            if owner == tile:
                own[index] += value
            else:
                partial[(owner ^ tile) - 1][index] += value
    return own, partial


# MERGER
def msb(value):
    return value.bit_length() - 1


def eta_distance(eta):
    return 15 - eta if eta < 16 else eta - 16


def window_address(et, eta):
    return min(7, max(0, msb(et) - 3)) << 3 | eta_distance(eta) // 2


def calibration_address(raw, eta):
    return eta_distance(eta) << 4 | min(15, max(0, msb(raw) - 2))


def merge(clusters, window):
    records = {cluster.ident: cluster for cluster in clusters}
    unabsorbed = set(records)
    superclusters = []
    while unabsorbed and len(superclusters) < MAX_SUPERCLUSTERS:
        seed = records[max(unabsorbed, key=lambda ident: (records[ident].et, ident))]
        entry = window[window_address(seed.et, seed.eta)]
        eta_width = entry & 15
        phi_width = (entry >> 4) & 15
        members = []
        for ident in sorted(unabsorbed):
            cluster = records[ident]
            phi_step = abs(cluster.phi - seed.phi)
            if abs(cluster.eta - seed.eta) <= eta_width and min(phi_step, PHI_COUNT - phi_step) <= phi_width:
                members.append(ident)
        unabsorbed.difference_update(members)
        raw = sum(records[ident].et for ident in members)
        superclusters.append(Supercluster(raw, seed.eta, seed.phi, len(members), members))
    return superclusters, bool(unabsorbed)


def calibrate(raw, word):
    gain = word >> 16
    offset = word & 0xFFFF
    if offset & 0x8000:
        offset -= 0x10000
    return min(SUM_MAX, max(0, ((raw * gain) >> 12) + offset))


def sort_order(calibrated):
    return sorted(range(len(calibrated)), key=lambda k: -calibrated[k])


# EVENT PROCESSING
def process_event(towers, seed_threshold, neighbour_threshold, window, mask_enable=False):
    if mask_enable:
        towers = mask_towers(towers)
    ets = split_tiles(towers)
    flags = 0

    padded_et = [with_halo(ets, tile) for tile in range(TILES)]
    found = [find_seeds(tile, padded_et[tile], seed_threshold) for tile in range(TILES)]
    kept = [seeds[:SEEDS_KEPT] for seeds in found]
    if any(len(seeds) > SEEDS_KEPT for seeds in found):
        flags |= FLAG_SEED_OVERFLOW

    labels = []
    for tile in range(TILES):
        array = [[0] * COLUMNS for _ in range(ROWS)]
        for index, (row, column, et) in enumerate(kept[tile]):
            array[row][column] = label_of(et, tile, index)
        labels.append(array)

    # The seed-label round counts as a change, so sweep 1 always runs.
    sweeps = 0
    changed = True
    while changed and sweeps < MAX_SWEEPS:
        padded = [with_halo(labels, tile) for tile in range(TILES)]
        results = [sweep(tile, ets[tile], padded[tile], neighbour_threshold) for tile in range(TILES)]
        labels = [array for array, _ in results]
        changed = any(flag for _, flag in results)
        sweeps += 1
    if changed:
        flags |= FLAG_SWEEP_LIMIT

    sums = []
    partials = []
    reports = []
    for tile in range(TILES):
        own, partial = accumulate(tile, ets[tile], labels[tile])
        sums.append(own)
        partials.append(partial)
        reports.append(TileReport(len(found[tile]), len(kept[tile]),
                                  sum(1 for link in partial for value in link if value),
                                  [to_global(tile, column, row) for row, column, _ in found[tile]]))
    for tile in range(TILES):
        for link in range(3):
            owner = tile ^ (link + 1)
            for index in range(SEEDS_KEPT):
                sums[owner][index] += partials[tile][link][index]

    clusters = []
    for tile in range(TILES):
        for index, (row, column, _) in enumerate(kept[tile]):
            if sums[tile][index]:
                eta, phi = to_global(tile, column, row)
                clusters.append(Cluster(tile, index, sums[tile][index], eta, phi))

    superclusters, overflow = merge(clusters, window)
    if overflow:
        flags |= FLAG_SC_OVERFLOW
    return EventResult(reports, sweeps, flags, clusters, superclusters, labels)


def output_words(result, calibration, event_number):
    calibrated = []
    for sc in result.superclusters:
        word = calibration[sc.calibration_address]
        if word is None:
            raise ValueError("calibration entry %d used before it was loaded" % sc.calibration_address)
        calibrated.append(calibrate(sc.raw, word))
    order = sort_order(calibrated)
    words = [result.superclusters[k].word(calibrated[k]) for k in order]
    return words, result.trailer(event_number, len(words))


def run_event(towers, config, event_number=0):
    """Supercluster words and trailer word of one event of towers[phi][eta]."""
    result = process_event(towers, config.seed_threshold, config.neighbour_threshold, config.window,
                           config.mask_enable)
    words, trailer = output_words(result, config.calibration, event_number)
    return words, trailer


# PACKETS
def parity_fix(word):
    return word ^ (bin(word).count("1") & 1)


def header_word(opcode, target, address, count):
    word = SIGNATURE << 96 | (opcode & 15) << 92 | (target & 15) << 88 | (address & 0xFFFF) << 64
    word |= (count & 0xFFFF) << 48
    return parity_fix(word)


def decode_header(word):
    if word >> 96 != SIGNATURE:
        return None
    if (word >> 80) & 0xFF or (word >> 1) & ((1 << 47) - 1):
        return None
    if bin(word).count("1") & 1:
        return None
    return (word >> 92) & 15, (word >> 88) & 15, (word >> 64) & 0xFFFF, (word >> 48) & 0xFFFF


def readback_word(target, address, data):
    return data & 0xFFFFFFFF | address << 32 | target << 48


# STREAM
@dataclasses.dataclass
class EventRecord:
    sof: int
    last: int
    number: int
    result: EventResult
    config: Config
    segment: int
    lines: list = dataclasses.field(default_factory=list)
    alternatives: int = 0


@dataclasses.dataclass
class ReadRecord:
    """A read packet with the cycles in which its first and last words may be formed."""
    header: int
    target: int
    address: int
    count: int
    first_low: int
    first_high: int
    last_low: int
    last_high: int
    slip: int = 0

    def item_cycles(self, k):
        """Cycles in which item k samples its register, for a control register read."""
        return self.first_low + k, self.first_high + k + (self.slip if k else 0)


class _FlagLog:
    """Sticky flags as a list of operations, each set known to lie within a cycle interval."""

    def __init__(self):
        self.sets = []
        self.clears = []

    def set(self, bits, low, high=None):
        if bits:
            self.sets.append((low, low if high is None else high, bits))

    def clear(self, bits, cycle):
        if bits:
            self.clears.append((cycle, bits))

    def _bit(self, bit, cycle):
        clear_times = [c for c, bits in self.clears if bits & bit and c <= cycle]
        sure = possible = False
        for low, high, bits in self.sets:
            if not bits & bit or low > cycle:
                continue
            if high <= cycle and not any(low < c for c in clear_times):
                sure = True
            if not any(min(high, cycle) < c for c in clear_times):
                possible = True
        if sure:
            return 1
        if not possible:
            return 0
        return None

    def value(self, low, high):
        value = 0
        for n in range(7):
            bit = 1 << n
            first = self._bit(bit, low)
            last = self._bit(bit, high)
            if first == 1:
                busy = any(bits & bit and low < c <= high for c, bits in self.clears)
            else:
                busy = any(bits & bit and l <= high and h > low for l, h, bits in self.sets)
            if first is None or first != last or busy:
                raise Ambiguous("status bit %d is not settled between cycles %d and %d" % (n, low, high))
            value |= first << n
        return value


class Stream:
    def __init__(self, sweep_rows=2):
        self.sweep_rows = sweep_rows
        self.calibration = [None] * 256
        self.calibration_log = []
        self.segments = []
        self.events = []
        self.reads = []
        self.notes = {"framing": {}, "packet": {}, "resets": [], "dropped_reads": 0, "reads": 0,
                      "writes": {}, "discarded_words": 0, "masked_words": 0}
        self._new_segment(0)

    def _new_segment(self, start):
        self.segment = {"start": start, "events": [], "reads": [], "flags": _FlagLog(), "end": None,
                        "reset": None, "event_counts": [], "threshold_log": [(start, THRESHOLDS_RESET)],
                        "window_log": [(start, a, WINDOW_RESET) for a in range(64)]}
        self.segments.append(self.segment)
        self.mode = "hunt"
        self.packet = None
        self.event_words = []
        self.event_sof = None
        self.first_sof = None
        self.last_started_sof = None
        self.thresholds = THRESHOLDS_RESET
        self.window = [WINDOW_RESET] * 64
        self.accepted = 0
        self.reset_until = None

    def _note(self, group, key):
        self.notes[group][key] = self.notes[group].get(key, 0) + 1

    def _framing(self, cycle, kind):
        self.segment["flags"].set(FLAG_FRAMING, cycle + 1)
        self._note("framing", kind)

    def _packet_error(self, cycle, kind):
        self.segment["flags"].set(FLAG_PACKET, cycle + 1)
        self._note("packet", kind)

    # ingest of one valid word
    def word(self, cycle, sof, data):
        if self.reset_until is not None and cycle < self.reset_until:
            if decode_header(data) is not None:
                raise Ambiguous("packet header during reset at cycle %d" % cycle)
            self.notes["discarded_words"] += 1
            return
        if self.mode == "event" and cycle != self.event_sof + len(self.event_words):
            self._framing(self.event_sof + len(self.event_words), "short event")
            self.mode = "hunt"
        if self.mode == "event":
            if sof:
                self._framing(cycle, "sof inside event")
                self._start_event(cycle, data)
                return
            self._event_word(cycle, data)
            if len(self.event_words) == EVENT_WORDS:
                self._complete_event(cycle)
            return

        if self.packet is not None:
            if sof:
                if self.packet["kind"] == "write":
                    raise Ambiguous("sof inside a write packet at cycle %d" % cycle)
                self.packet = None
            else:
                self._payload(cycle, data)
                return
        if sof:
            self._start_event(cycle, data)
            return
        header = decode_header(data)
        if header is not None:
            self._header(cycle, *header)
            return
        if self.mode == "between":
            self._framing(cycle, "word between events")
            self.mode = "hunt"
        else:
            self.notes["discarded_words"] += 1

    def _start_event(self, cycle, data):
        if self.first_sof is None:
            self.first_sof = cycle
        self.mode = "event"
        self.event_sof = cycle
        self.event_words = []
        self.event_spaced = self.last_started_sof is None or cycle - self.last_started_sof >= EVENT_PERIOD
        self.event_masked = bool(self.thresholds & MASK_ENABLE)
        self._event_word(cycle, data)

    # The masked flag is set at the edge at which a framing error of the same word would be, so it is logged one cycle
    # after the word, as that error is. The words of an event that is too close are never written to the tiles and
    # never set it.
    def _event_word(self, cycle, data):
        self.event_words.append(data)
        if self.event_spaced and self.event_masked and any(data >> (16 * i) & MASK_FLAG for i in range(8)):
            self.segment["flags"].set(FLAG_MASKED, cycle + 1)
            self.notes["masked_words"] += 1

    def _complete_event(self, cycle):
        sof = self.event_sof
        if not self.event_spaced:
            self._framing(cycle, "events closer than 324 cycles")
            self.mode = "hunt"
            return
        self.mode = "between"
        self.last_started_sof = sof
        self.accepted += 1
        self.segment["event_counts"].append(cycle)
        config = Config.from_thresholds(self.thresholds, self.window, [None] * 256)
        result = process_event(words_to_towers(self.event_words), config.seed_threshold,
                               config.neighbour_threshold, config.window, config.mask_enable)
        number = ((sof - self.first_sof + EVENT_PERIOD // 2) // EVENT_PERIOD) % 256
        record = EventRecord(sof, cycle, number, result, config, len(self.segments) - 1)
        self.segment["events"].append(record)
        self.events.append(record)
        if result.flags:
            self.segment["flags"].set(result.flags, cycle + 1, cycle + EVENT_FLIGHT)

    def _header(self, cycle, opcode, target, address, count):
        error = None
        if opcode not in (OPCODE_WRITE, OPCODE_READ):
            error = "bad opcode"
        elif target not in TARGET_SIZE:
            error = "bad target"
        elif count == 0 or count > MAX_COUNT:
            error = "count %d" % count if count in (0, MAX_COUNT + 1) else "bad count"
        elif address + count > TARGET_SIZE[target]:
            error = "address range"
        if error:
            self._packet_error(cycle, error)
            if count:
                # A failed read skips nothing, which the model does not follow, so only words that act the
                # same whether skipped or not may follow it.
                self.packet = {"kind": "skip", "remaining": count, "certain": opcode != OPCODE_READ}
            return
        if opcode == OPCODE_WRITE:
            self.packet = {"kind": "write", "target": target, "address": address, "remaining": count}
            self._note("writes", target)
            return
        self._read(cycle, target, address, count)

    def _read(self, cycle, target, address, count):
        reads = self.segment["reads"]
        surely = sum(1 for read in reads if read.last_low >= cycle + 2)
        possibly = sum(1 for read in reads if read.last_high >= cycle + 2)
        if surely >= READBACK_QUEUE:
            self._packet_error(cycle, "readback queue full")
            self.notes["dropped_reads"] += 1
            return
        if possibly >= READBACK_QUEUE:
            raise Ambiguous("readback queue may or may not be full at cycle %d" % cycle)
        previous = reads[-1] if reads else None
        first_low = first_high = cycle + READ_FIRST_WORD
        if previous is not None:
            first_low = max(first_low, previous.last_low + READ_AFTER_PREVIOUS)
            first_high = max(first_high, previous.last_high + READ_AFTER_PREVIOUS)
        if target != TARGET_CONTROL:
            # Table items wait for the merger, so only bounds are known.
            last_high = first_high + TABLE_READ_SLACK + TABLE_ITEM_CYCLES * count
            reads.append(ReadRecord(cycle, target, address, count, first_low, first_high, first_low + count - 1,
                                    last_high))
            self.notes["reads"] += 1
            return

        # The first word finds the readback register empty unless the last word of the read ahead waits behind a
        # burst. Later words wait for every burst in their way.
        if previous is not None:
            waits = self._bursts(previous.last_low + 1, previous.last_high + 1 + OUTPUT_BURST)
            first_high = max(first_high, previous.last_high + READ_AFTER_PREVIOUS + OUTPUT_BURST * waits)
        slip = 0
        while count > 1:
            bursts = self._bursts(first_low, first_high + count - 1 + slip)
            if OUTPUT_BURST * bursts == slip:
                break
            slip = OUTPUT_BURST * bursts
        reads.append(ReadRecord(cycle, target, address, count, first_low, first_high, first_low + count - 1,
                                first_high + count - 1 + slip, slip))
        self.notes["reads"] += 1

    def _bursts(self, low, high):
        """Events whose output words may leave between cycles low and high."""
        return sum(1 for record in self.segment["events"] if record.last < high and record.last + EVENT_FLIGHT >= low)

    def _payload(self, cycle, data):
        packet = self.packet
        packet["remaining"] -= 1
        if packet["remaining"] == 0:
            self.packet = None
        if packet["kind"] == "skip":
            if not packet["certain"] and (self.mode == "between" or decode_header(data) is not None):
                raise Ambiguous("word after a failed read header at cycle %d" % cycle)
            return
        address = packet["address"]
        packet["address"] += 1
        item = data & 0xFFFFFFFF
        if packet["target"] == TARGET_CONTROL:
            if address == 0:
                self.thresholds = item & THRESHOLDS_MASK
                self.segment["threshold_log"].append((cycle, self.thresholds))
            elif address == 1:
                self.segment["flags"].clear(item & 0x7F, cycle + 1)
        elif packet["target"] == TARGET_WINDOW:
            self.window[address] = item & 0xFF
            self.segment["window_log"].append((cycle, address, item & 0xFF))
        else:
            self.calibration_log.append((cycle, address, item))

    def reset(self, cycle, length):
        if self.packet is not None and self.packet["kind"] == "write":
            raise Ambiguous("reset at cycle %d cuts a write packet" % cycle)
        self._close(cycle)
        self.segment["reset"] = cycle
        self.notes["resets"].append((cycle, length))
        self._new_segment(cycle + length + RESET_DEPTH)
        self.reset_until = cycle + length + RESET_DEPTH

    def _close(self, cycle):
        if self.mode == "event" and self.event_sof + len(self.event_words) < cycle:
            self._framing(self.event_sof + len(self.event_words), "short event")
            self.mode = "hunt"
        self.segment["end"] = cycle

    # table state seen by a read or an event
    def _value_at(self, log, cycle, address=None):
        value = None
        for entry in log:
            if entry[0] < cycle and (address is None or entry[1] == address):
                value = entry[-1]
        return value

    def _calibration_at(self, cycle):
        table = [None] * 256
        for when, address, value in self.calibration_log:
            if when < cycle:
                table[address] = value
        return table

    def _check_stable(self, log, low, high, address, label):
        before = self._value_at(log, low, address)
        for entry in log:
            if low <= entry[0] <= high and (address is None or entry[1] == address):
                if entry[-1] != before:
                    raise Ambiguous("%s changed while a read of it may be served (cycle %d)" % (label, entry[0]))

    def _read_value(self, segment, read, address):
        low, high = read.header + 1, read.last_high
        if read.target == TARGET_CONTROL:
            if address == 0:
                self._check_stable(segment["threshold_log"], low, high, None, "thresholds")
                return self._value_at(segment["threshold_log"], low)
            if address == 1:
                # A flag logged in cycle t is in the register from the end of cycle t + 1, so the item formed in
                # cycle s reads the log up to s - 2.
                first, last = read.item_cycles(address - read.address)
                return segment["flags"].value(first - 2, last - 2)
            if address == 2:
                return IDENTITY_BASE | self.sweep_rows
            if any(low - 8 <= c <= high for c in segment["event_counts"]):
                raise Ambiguous("events register changes while a read of it may be served")
            return sum(1 for c in segment["event_counts"] if c < low) & 0xFFFFFFFF
        if read.target == TARGET_WINDOW:
            self._check_stable(segment["window_log"], low, high, address, "window entry %d" % address)
            return self._value_at(segment["window_log"], low, address)
        log = [entry for entry in self.calibration_log if entry[1] == address]
        self._check_stable(log, low, high, address, "calibration word %d" % address)
        value = self._value_at(log, low, address)
        if value is None:
            raise ValueError("calibration word %d read back before it was written" % address)
        return value

    def _event_lines(self, record, limit):
        old = self._calibration_at(record.sof)
        late = [entry for entry in self.calibration_log if record.last < entry[0] < min(limit, record.last + EVENT_FLIGHT)]
        new = list(old)
        seen = {}
        for when, address, value in late:
            if address in seen and seen[address] != value:
                raise Ambiguous("calibration word %d written twice while event %d is in flight" % (address, record.number))
            seen[address] = value
            new[address] = value
        scs = record.result.superclusters
        for sc in scs:
            if old[sc.calibration_address] is None or new[sc.calibration_address] is None:
                raise ValueError("calibration word %d used before it was loaded" % sc.calibration_address)
        first = [calibrate(sc.raw, old[sc.calibration_address]) for sc in scs]
        second = [calibrate(sc.raw, new[sc.calibration_address]) for sc in scs]
        for j in range(len(scs)):
            for k in range(j + 1, len(scs)):
                low_j, high_j = sorted((first[j], second[j]))
                low_k, high_k = sorted((first[k], second[k]))
                if not (low_j >= high_k or high_j < low_k):
                    raise Ambiguous("supercluster order of event %d depends on the calibration write" % record.number)
        lines = []
        for k in sort_order(first):
            if first[k] == second[k]:
                lines.append("S %016x" % scs[k].word(first[k]))
            else:
                lines.append("S %016x %016x" % (scs[k].word(first[k]), scs[k].word(second[k])))
                record.alternatives += 1
        lines.append("T %016x %d" % (record.result.trailer(record.number, len(scs)), record.last))
        record.lines = lines
        return lines

    def finish(self, end):
        self._close(end)
        for when, _, _ in self.calibration_log:
            for cycle, _ in self.notes["resets"]:
                if cycle - CALIBRATION_WRITE_DELAY < when < cycle + RESET_DEPTH:
                    raise Ambiguous("calibration write at cycle %d too close to the reset at %d" % (when, cycle))
        lines = []
        for segment in self.segments:
            timed = []
            limit = segment["reset"] if segment["reset"] is not None else end + 1
            for record in segment["events"]:
                if segment["reset"] is None and record.last + EVENT_FLIGHT > end:
                    raise Ambiguous("the run ends while event %d may still be in flight" % record.number)
                for k, line in enumerate(self._event_lines(record, limit)):
                    timed.append((record.last + 400, 0, k, line))
            for read in segment["reads"]:
                if segment["reset"] is None and read.last_high > end:
                    raise Ambiguous("the run ends while the read at cycle %d may be served" % read.header)
                for k in range(read.count):
                    value = self._read_value(segment, read, read.address + k)
                    word = readback_word(read.target, read.address + k, value)
                    timed.append((read.header + 20, 1, k, "B %016x" % word))
            timed.sort(key=lambda item: item[:3])
            lines.extend(item[3] for item in timed)
            if segment["reset"] is not None:
                lines.append("X %d" % segment["reset"])
        final = self.segments[-1]["flags"].value(end, end) & STATUS_PORTS
        lines.append("F %02x" % final)
        self.final_flags = final
        return lines


def run_stream(stimulus, sweep_rows=2):
    """Expected S, T, B, X and F lines of a stimulus of ('W', cycle, sof, data), ('R', cycle, length)
    and ('E', cycle) items in cycle order."""
    stream = Stream(sweep_rows)
    last = -1
    for item in stimulus:
        if item[1] < last:
            raise ValueError("stimulus out of cycle order at %d" % item[1])
        last = item[1]
        if item[0] == "W":
            stream.word(item[1], item[2], item[3])
        elif item[0] == "R":
            stream.reset(item[1], item[2])
        elif item[0] == "E":
            return stream.finish(item[1]), stream
    raise ValueError("stimulus has no end")
