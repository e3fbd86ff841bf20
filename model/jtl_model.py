import random
from collections import Counter, defaultdict
from dataclasses import dataclass
from functools import cached_property, lru_cache

LANES = 8
SLOTS = 24
SLOT_BITS = 16
WINDOW_NIBBLES = 144
CANDIDATE_SLOTS = 64
SOURCES_MIN = 40
SOURCES_MAX = 64
ADVANCE_LIMIT = 3
STAGING_DEPTH = 3
LEAD_LIMIT = 11
OUTPUT_DELAY = 5
BUFFER_WORDS = 256
RBD_MAX = 255


class ModeError(ValueError):
    pass


class ScheduleError(Exception):
    pass


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


# FRAME FORMAT

@dataclass(frozen=True, order=True)
class FrameFormat:
    L: int
    M: int
    S: int
    NP: int
    F: int
    n: int  # samples per lane per frame with tail packing, 0 for exact

    @property
    def packing(self):
        return "tail" if self.n else "exact"

    @property
    def sample_nibbles(self):
        return self.NP // 4

    def sample_nibble(self, index):
        return self.sample_nibbles * index + (index // self.n if self.n else 0)

    def k_values(self):
        frame_samples = self.M * self.S
        return [K for K in range(1, 33)
                if 17 <= K * self.F <= 1024
                and K * self.F % 4 == 0
                and K * frame_samples % SLOTS == 0]

    def __str__(self):
        text = f"L={self.L} M={self.M} S={self.S} NP={self.NP} F={self.F}"
        return text + (f" n={self.n}" if self.n else "")


def frame_format(L, M, S, NP):
    name = f"L={L} M={M} S={S} NP={NP}"
    if not (1 <= L <= LANES and 1 <= M <= 16 and 1 <= S <= 32 and NP in (12, 16)):
        raise ModeError(f"{name}: outside L 1..8, M 1..16, S 1..32, NP 12 or 16")

    bits = M * S * NP
    if bits % (8 * L) == 0:
        F, n = bits // (8 * L), 0
    elif M * S % L == 0:
        n = M * S // L
        F = ceil_div(n * NP, 8)
    else:
        raise ModeError(f"{name}: M*S*NP is not a multiple of 8L and M*S is not a multiple of L")

    if F > 256:
        raise ModeError(f"{name}: F={F} above 256")
    return FrameFormat(L, M, S, NP, F, n)


# STAGING

@dataclass(frozen=True)
class Staging:
    advance: tuple  # per logical lane
    depth: tuple  # deepest staged word per logical lane at that advance
    refusal: str

    @property
    def legal(self):
        return not self.refusal


@lru_cache(maxsize=None)
def staging(L, F, K):
    W = K * F // 4
    low = [[None] * W for _ in range(L)]
    high = [[None] * W for _ in range(L)]
    for frame in range(K):
        for lane in range(L):
            base = (frame * L + lane) * F
            for octet in range(F):
                z = (base + octet) // (4 * L)
                w = (frame * F + octet) // 4
                if low[lane][z] is None or w < low[lane][z]:
                    low[lane][z] = w
                if high[lane][z] is None or w > high[lane][z]:
                    high[lane][z] = w

    advances = []
    depths = []
    advance_problem = ""
    depth_problem = ""
    for lane in range(L):
        words = [z for z in range(W) if low[lane][z] is not None]
        lead_words = max(high[lane][z] - z for z in words)
        lag_words = min(low[lane][z] - z for z in words)
        advance = max(0, lead_words)
        depth = advance - lag_words
        advances.append(advance)
        depths.append(depth)
        if advance > ADVANCE_LIMIT and not advance_problem:
            z = next(z for z in words if high[lane][z] - z == lead_words)
            advance_problem = f"lane {lane} needs advance {advance} (word {high[lane][z]} in frame word {z})"
        if depth > STAGING_DEPTH and not depth_problem:
            z = max(words, key=lambda z: (high[lane][z] - low[lane][z], -z))
            span = high[lane][z] - low[lane][z] + 1
            if span > STAGING_DEPTH + 1:
                depth_problem = f"lane {lane} spans {span} words in frame word {z}"
            else:
                z = next(z for z in words if low[lane][z] - z == lag_words)
                depth_problem = f"lane {lane} needs depth {depth} (word {low[lane][z]} in frame word {z})"
    refusal = "; ".join(problem for problem in (advance_problem, depth_problem) if problem)
    return Staging(tuple(advances), tuple(depths), refusal)


# ROWS

@dataclass(frozen=True)
class Row:
    end_octet: int  # R_r
    frame_word: int  # z_r
    positions: tuple  # rel_s of slots 0..23


@lru_cache(maxsize=None)
def format_rows(fmt, count):
    rows = []
    for row in range(count):
        starts = [fmt.sample_nibble(SLOTS * row + slot) for slot in range(SLOTS)]
        end_octet = (starts[-1] + fmt.sample_nibbles + 1) // 2
        frame_word = (end_octet - 1) // (4 * fmt.L)
        window_end = 8 * fmt.L * (frame_word + 1)
        positions = tuple(window_end - start for start in starts)
        if positions[0] > WINDOW_NIBBLES:
            raise ScheduleError(f"{fmt} row {row}: slot 0 at window position {positions[0]}")
        if rows and rows[-1].frame_word >= frame_word:
            raise ScheduleError(f"{fmt} row {row}: completes in frame word {frame_word} with the row before")
        rows.append(Row(end_octet, frame_word, positions))
    return tuple(rows)


# MODE

@dataclass(frozen=True)
class OctetSelect:
    lane: int  # logical lane
    physical: int
    word: int  # lane word within the multiframe
    depth: int
    shift: int  # bit position of the octet in the lane word


@dataclass(frozen=True)
class Mode:
    format: FrameFormat
    K: int
    lane_map: tuple
    RBD: int = 0

    def __post_init__(self):
        fmt = self.format
        if self.K not in fmt.k_values():
            raise ModeError(f"{fmt}: K={self.K} not legal (legal K {fmt.k_values()})")
        if len(self.lane_map) != fmt.L or len(set(self.lane_map)) != fmt.L \
                or not all(0 <= lane < LANES for lane in self.lane_map):
            raise ModeError(f"{fmt}: lane map {self.lane_map} is not {fmt.L} distinct lanes")
        if not 0 <= self.RBD <= RBD_MAX:
            raise ModeError(f"RBD={self.RBD} outside 0..{RBD_MAX}")
        if not self.staging.legal:
            raise ModeError(f"{fmt} K={self.K}: {self.staging.refusal}")

    def __str__(self):
        text = f"{self.format} K={self.K}"
        if self.lane_map != tuple(range(self.format.L)):
            text += " map=" + ",".join(str(lane) for lane in self.lane_map)
        return text

    @property
    def W(self):
        return self.K * self.format.F // 4

    @property
    def rows_per_multiframe(self):
        return self.K * self.format.M * self.format.S // SLOTS

    @property
    def staging(self):
        return staging(self.format.L, self.format.F, self.K)

    @property
    def advance(self):
        return self.staging.advance

    @property
    def physical_advance(self):
        advance = [0] * LANES
        for lane, physical in enumerate(self.lane_map):
            advance[physical] = self.staging.advance[lane]
        return tuple(advance)

    @property
    def rows(self):
        return format_rows(self.format, self.rows_per_multiframe)

    @property
    def lead(self):
        return self.rows[0].frame_word

    def arrival_window(self, physical):
        """Cycles, relative to the boundary, in which the lane's start-of-multiframe word may be presented."""
        first_read = self.RBD - self.lead - self.physical_advance[physical]
        return first_read - (self.W - 1), first_read - 1

    @cached_property
    def octet_selects(self):
        fmt = self.format
        selects = []
        for z in range(self.W):
            word_selects = []
            for octet in range(4 * fmt.L):
                group, offset = divmod(4 * fmt.L * z + octet, fmt.F)
                frame, lane = divmod(group, fmt.L)
                word, byte = divmod(frame * fmt.F + offset, 4)
                physical = self.lane_map[lane]
                depth = z + self.physical_advance[physical] - word
                word_selects.append(OctetSelect(lane, physical, word, depth, 24 - 8 * byte))
            selects.append(tuple(word_selects))
        return tuple(selects)


def make_mode(L, M, S, NP, K=None, lane_map=None, RBD=0):
    fmt = frame_format(L, M, S, NP)
    k_values = fmt.k_values()
    if not k_values:
        raise ModeError(f"{fmt}: no legal K")
    if K is None:
        K = k_values[0]
    if lane_map is None:
        lane_map = tuple(range(L))
    return Mode(fmt, K, tuple(lane_map), RBD)


# ENUMERATION

@dataclass(frozen=True)
class Enumeration:
    combinations: int
    no_packing: int
    too_long: tuple  # FrameFormat with F above 256, as text
    formats: tuple
    no_k: tuple
    refused: tuple  # (FrameFormat, reason)
    legal: tuple
    modes: tuple

    def summary(self):
        tail_formats = sum(1 for fmt in self.legal if fmt.n)
        tail_modes = sum(1 for mode in self.modes if mode.format.n)
        return {
            "combinations": self.combinations,
            "no packing": self.no_packing,
            "F above 256": len(self.too_long),
            "frame formats": len(self.formats),
            "no legal K": len(self.no_k),
            "refused by staging": len(self.refused),
            "legal formats": len(self.legal),
            "legal tail formats": tail_formats,
            "legal modes": len(self.modes),
            "legal tail modes": tail_modes,
        }


@lru_cache(maxsize=None)
def enumerate_modes():
    combinations = 0
    no_packing = 0
    too_long = []
    formats = []
    for L in range(1, LANES + 1):
        for M in range(1, 17):
            for S in range(1, 33):
                for NP in (12, 16):
                    combinations += 1
                    try:
                        formats.append(frame_format(L, M, S, NP))
                    except ModeError as error:
                        if "above 256" in str(error):
                            too_long.append(str(error))
                        else:
                            no_packing += 1

    no_k = []
    refused = []
    legal = []
    modes = []
    for fmt in formats:
        k_values = fmt.k_values()
        if not k_values:
            no_k.append(fmt)
            continue
        passed = [K for K in k_values if staging(fmt.L, fmt.F, K).legal]
        if not passed:
            refused.append((fmt, staging(fmt.L, fmt.F, k_values[0]).refusal))
            continue
        legal.append(fmt)
        modes.extend(Mode(fmt, K, tuple(range(fmt.L))) for K in passed)
    return Enumeration(combinations, no_packing, tuple(too_long), tuple(formats),
                       tuple(no_k), tuple(refused), tuple(legal), tuple(modes))


# CANDIDATES

@dataclass(frozen=True)
class CandidateTable:
    lists: tuple  # per slot, ordered, at most CANDIDATE_SLOTS entries
    needed: tuple  # per slot, every position some legal mode needs, in list order

    def covers(self, mode, sources):
        if not SOURCES_MIN <= sources <= SOURCES_MAX:
            raise ValueError(f"UNPACK_SOURCES {sources} outside {SOURCES_MIN}..{SOURCES_MAX}")
        allowed = [set(entries[:sources]) for entries in self.lists]
        return all(position in allowed[slot]
                   for row in mode.rows
                   for slot, position in enumerate(row.positions))

    def select(self, slot, position, sources):
        entries = self.lists[slot][:sources]
        if position not in entries:
            raise ScheduleError(f"slot {slot}: window position {position} not among {sources} sources")
        return entries.index(position)

    def coverage(self, sources):
        allowed = [set(entries[:sources]) for entries in self.lists]
        covered = []
        for mode, pairs in mode_positions().items():
            if all(position in allowed[slot] for slot, position in pairs):
                covered.append(mode)
        return covered


@lru_cache(maxsize=None)
def mode_positions():
    by_format = defaultdict(list)
    for mode in enumerate_modes().modes:
        by_format[mode.format].append(mode)

    positions = {}
    for fmt, modes in by_format.items():
        modes.sort(key=lambda mode: mode.K)
        rows = format_rows(fmt, modes[-1].rows_per_multiframe)
        pairs = set()
        done = 0
        for mode in modes:
            for row in rows[done:mode.rows_per_multiframe]:
                pairs.update(enumerate(row.positions))
            done = mode.rows_per_multiframe
            positions[mode] = frozenset(pairs)
    return positions


@lru_cache(maxsize=None)
def candidate_table():
    exact = [set() for _ in range(SLOTS)]
    users = [Counter() for _ in range(SLOTS)]
    for mode, pairs in mode_positions().items():
        for slot, position in pairs:
            users[slot][position] += 1
            if not mode.format.n:
                exact[slot].add(position)

    lists = []
    needed = []
    for slot in range(SLOTS):
        first = sorted(exact[slot])
        rest = sorted((position for position in users[slot] if position not in exact[slot]),
                      key=lambda position: (-users[slot][position], position))
        needed.append(tuple(first + rest))
        lists.append(tuple(first + rest)[:CANDIDATE_SLOTS])
    return CandidateTable(tuple(lists), tuple(needed))


# LANE DATA AND ROWS

def random_samples(mode, seed, multiframes=1):
    generator = random.Random(seed)
    count = mode.K * mode.format.M * mode.format.S
    return [[generator.getrandbits(mode.format.NP) for _ in range(count)]
            for _ in range(multiframes)]


def pack_multiframe(mode, samples):
    fmt = mode.format
    if len(samples) != mode.K * fmt.M * fmt.S:
        raise ValueError(f"{mode}: {len(samples)} samples, expected {mode.K * fmt.M * fmt.S}")

    nibbles = bytearray(2 * mode.K * fmt.L * fmt.F)
    for index, value in enumerate(samples):
        if not 0 <= value < 1 << fmt.NP:
            raise ValueError(f"sample {index} value {value:#x} wider than {fmt.NP} bits")
        start = fmt.sample_nibble(index)
        for nibble in range(fmt.sample_nibbles):
            nibbles[start + nibble] = value >> (fmt.NP - 4 - 4 * nibble) & 15
    stream = bytes(nibbles[2 * j] << 4 | nibbles[2 * j + 1] for j in range(len(nibbles) // 2))

    lanes = []
    for lane in range(fmt.L):
        octets = bytes(stream[(u // fmt.F * fmt.L + lane) * fmt.F + u % fmt.F]
                       for u in range(mode.K * fmt.F))
        lanes.append([int.from_bytes(octets[4 * w:4 * w + 4], "big") for w in range(mode.W)])
    return lanes


def expected_rows(mode, samples):
    shift = SLOT_BITS - mode.format.NP
    rows = []
    for row in range(mode.rows_per_multiframe):
        value = 0
        for slot in range(SLOTS):
            value |= samples[SLOTS * row + slot] << shift << SLOT_BITS * slot
        rows.append(value)
    return rows


def direct_rows(mode, lane_words):
    """Rows straight from the frame-order stream, without the read schedule."""
    fmt = mode.format
    stream = []
    for frame in range(mode.K):
        for lane in range(fmt.L):
            for offset in range(fmt.F):
                word, byte = divmod(frame * fmt.F + offset, 4)
                octet = lane_words[lane][word] >> (24 - 8 * byte) & 255
                stream += [octet >> 4, octet & 15]

    if fmt.n:
        for group in range(mode.K * fmt.L):
            tail = stream[2 * fmt.F * (group + 1) - 1]
            if tail:
                raise ScheduleError(f"{mode}: tail nibble {tail:#x} in lane frame {group}")

    shift = SLOT_BITS - fmt.NP
    rows = []
    for row in range(mode.rows_per_multiframe):
        value = 0
        for slot in range(SLOTS):
            start = fmt.sample_nibble(SLOTS * row + slot)
            sample = 0
            for nibble in stream[start:start + fmt.sample_nibbles]:
                sample = sample << 4 | nibble
            value |= sample << shift << SLOT_BITS * slot
        rows.append(value)
    return rows


# READ SCHEDULE SIMULATION

@dataclass(frozen=True)
class StoredWord:
    number: int  # word number in the lane's stream, multiframe * W + word
    value: int
    presented: int  # cycle on lane_data
    delay: int = 0  # release delay, set when the SRAM read latches it


@dataclass(frozen=True)
class OutputRow:
    cycle: int  # first cycle on smp_data
    value: int
    fstart: bool
    multiframe: int
    row: int
    latency: int


def default_arrival(mode):
    latest = min(mode.arrival_window(physical)[1] for physical in mode.lane_map)
    return {physical: latest for physical in mode.lane_map}


def shuffled(mode, seed):
    generator = random.Random(seed)
    lane_map = tuple(generator.sample(range(LANES), mode.format.L))
    return Mode(mode.format, mode.K, lane_map, generator.randrange(64))


def random_arrival(mode, seed):
    generator = random.Random(seed)
    return {physical: generator.randint(*mode.arrival_window(physical)) for physical in mode.lane_map}


def simulate(mode, multiframes, arrival=None, candidates=None, sources=CANDIDATE_SLOTS):
    """Cycle-by-cycle read path. Multiframe m starts at boundary m*W, cycle 0 is the first boundary."""
    fmt = mode.format
    W = mode.W
    count = len(multiframes)
    lanes = mode.lane_map
    advance = mode.physical_advance
    if arrival is None:
        arrival = default_arrival(mode)
    if max(advance) > ADVANCE_LIMIT:
        raise ScheduleError(f"{mode}: advance {max(advance)} above {ADVANCE_LIMIT}")

    # Lane input
    presented = {}
    for multiframe, lane_words in enumerate(multiframes):
        for lane, words in enumerate(lane_words):
            physical = lanes[lane]
            for word, value in enumerate(words):
                cycle = arrival[physical] + multiframe * W + word
                presented[(cycle, physical)] = (multiframe * W + word, value)

    read_start = mode.RBD - mode.lead
    total_words = count * W
    row_at_word = {row.frame_word: index for index, row in enumerate(mode.rows)}
    window_mask = (1 << 4 * WINDOW_NIBBLES) - 1
    sample_mask = (1 << fmt.NP) - 1
    slot_shift = SLOT_BITS - fmt.NP

    captured = {physical: None for physical in lanes}
    memory = {physical: [None] * BUFFER_WORDS for physical in lanes}
    address = {physical: None for physical in lanes}
    read_data = {physical: None for physical in lanes}
    staged = {physical: [None] * (STAGING_DEPTH + 1) for physical in lanes}
    frame_word = None
    window = 0
    completing = {}
    outputs = []

    first_cycle = min(min(arrival.values()), read_start - ADVANCE_LIMIT)
    last_cycle = read_start + total_words - 1 + OUTPUT_DELAY
    for cycle in range(first_cycle, last_cycle + 1):
        index = cycle - read_start

        # Unpack window to output register
        unpack_index = index - 4
        if frame_word is not None and frame_word[0] == unpack_index:
            multiframe, z = divmod(unpack_index, W)
            if z in row_at_word:
                row_number = row_at_word[z]
                row = mode.rows[row_number]
                value = 0
                for slot, position in enumerate(row.positions):
                    if candidates is not None:
                        position = candidates.lists[slot][candidates.select(slot, position, sources)]
                    if not fmt.sample_nibbles <= position <= WINDOW_NIBBLES:
                        raise ScheduleError(f"{mode}: slot {slot} at window position {position}")
                    sample = window >> 4 * (position - fmt.sample_nibbles) & sample_mask
                    value |= sample << slot_shift << SLOT_BITS * slot
                latency = {cycle + 1 - word.presented - word.delay for word in completing[unpack_index]}
                if len(latency) != 1:
                    raise ScheduleError(f"{mode}: index {unpack_index} words disagree on latency {latency}")
                outputs.append(OutputRow(cycle + 1, value, row_number == 0, multiframe, row_number,
                                         latency.pop()))

        # Octet crossbar to frame word
        crossbar_index = index - 3
        next_frame_word = frame_word
        next_window = window
        if 0 <= crossbar_index < total_words:
            multiframe, z = divmod(crossbar_index, W)
            value = 0
            for select in mode.octet_selects[z]:
                if not 0 <= select.depth <= STAGING_DEPTH:
                    raise ScheduleError(f"{mode}: frame word {z} needs depth {select.depth} of lane {select.lane}")
                word = staged[select.physical][select.depth]
                number = multiframe * W + select.word
                if word is None or word.number != number:
                    found = None if word is None else word.number
                    raise ScheduleError(f"{mode}: frame word {z} lane {select.lane} depth {select.depth} "
                                        f"holds word {found}, needs {number}")
                if not 1 <= word.delay <= W - 1:
                    raise ScheduleError(f"{mode}: lane {select.physical} word {number} release delay {word.delay}")
                value = value << 8 | word.value >> select.shift & 255
            next_frame_word = (crossbar_index, value)
            next_window = (window << 32 * fmt.L | value) & window_mask
            completing[crossbar_index] = [staged[physical][0] for physical in lanes
                                          if staged[physical][0] is not None
                                          and staged[physical][0].number == crossbar_index + advance[physical]]

        # Staging, SRAM read and write, read address
        next_staged = {}
        next_read_data = {}
        next_address = {}
        next_captured = {}
        for physical in lanes:
            if advance[physical] > ADVANCE_LIMIT:
                raise ScheduleError(f"{mode}: lane {physical} advance {advance[physical]}")
            next_staged[physical] = [read_data[physical]] + staged[physical][:STAGING_DEPTH]

            stored = None
            if address[physical] is not None:
                stored = memory[physical][address[physical]]
            if stored is not None:
                stored = StoredWord(stored.number, stored.value, stored.presented,
                                    cycle - (stored.presented + 1))
            next_read_data[physical] = stored

            if captured[physical] is not None:
                number, value, presented_cycle = captured[physical]
                memory[physical][number % W] = StoredWord(number, value, presented_cycle)

            next_address[physical] = None
            if index >= -ADVANCE_LIMIT:
                next_address[physical] = (index + advance[physical]) % W

            word = presented.get((cycle, physical))
            next_captured[physical] = None if word is None else (word[0], word[1], cycle)

        staged = next_staged
        read_data = next_read_data
        address = next_address
        captured = next_captured
        frame_word = next_frame_word
        window = next_window

    return outputs


@dataclass(frozen=True)
class CheckResult:
    mode: Mode
    multiframes: int
    rows: int
    latency: int


def check_mode(mode, samples=None, seed=0, multiframes=2, arrival=None, candidates=None,
               sources=CANDIDATE_SLOTS):
    if samples is None:
        samples = random_samples(mode, seed, multiframes)
    lane_data = [pack_multiframe(mode, frame_samples) for frame_samples in samples]
    expected = []
    for frame_samples, lane_words in zip(samples, lane_data):
        rows = expected_rows(mode, frame_samples)
        if direct_rows(mode, lane_words) != rows:
            raise ScheduleError(f"{mode}: direct mapping differs from the samples")
        expected.append(rows)

    outputs = simulate(mode, lane_data, arrival, candidates, sources)
    if len(outputs) != len(samples) * mode.rows_per_multiframe:
        raise ScheduleError(f"{mode}: {len(outputs)} rows out, expected {len(samples) * mode.rows_per_multiframe}")
    for output in outputs:
        row = mode.rows[output.row]
        boundary = output.multiframe * mode.W
        cycle = boundary + mode.RBD - mode.lead + row.frame_word + OUTPUT_DELAY
        if output.cycle != cycle:
            raise ScheduleError(f"{mode}: row {output.row} out in cycle {output.cycle}, expected {cycle}")
        if output.fstart and output.cycle != boundary + mode.RBD + OUTPUT_DELAY:
            raise ScheduleError(f"{mode}: frame start in cycle {output.cycle}")
        if output.value != expected[output.multiframe][output.row]:
            raise ScheduleError(f"{mode}: multiframe {output.multiframe} row {output.row} differs")
        if output.latency != OUTPUT_DELAY:
            raise ScheduleError(f"{mode}: row {output.row} latency {output.latency}")
    return CheckResult(mode, len(samples), len(outputs), OUTPUT_DELAY)


# MODE CHANGE

@dataclass(frozen=True)
class ModeChange:
    holds: bool
    margin: int  # cycles the first new read could move earlier and still follow the last old read
    last_old_read: int
    first_new_read: int


def check_mode_change(old, new, boundary=0, empty_multiframes=1):
    old_start = boundary - (empty_multiframes + 1) * old.W
    last_old_read = old_start + old.RBD - old.lead + old.W - 1
    first_new_read = boundary + new.RBD - new.lead - ADVANCE_LIMIT
    margin = first_new_read - last_old_read - 1
    return ModeChange(margin >= 0, margin, last_old_read, first_new_read)


# REGISTERS

def register_values(mode):
    fmt = mode.format
    frame = (fmt.L - 1) | (fmt.NP == 16) << 8 | (fmt.F - 1) << 16
    multiframe = (mode.K - 1) | mode.RBD << 8 | mode.lead << 24
    lane_map = 0
    for lane, physical in enumerate(mode.lane_map):
        lane_map |= physical << 3 * lane
    advance = 0
    for physical, value in enumerate(mode.physical_advance):
        advance |= value << 2 * physical
    return {
        "MODE_FRAME": frame,
        "MODE_MULTIFRAME": multiframe,
        "MODE_TAIL": fmt.n,
        "MODE_LANES": lane_map | 1 << 31,
        "MODE_ADVANCE": advance,
        "MODE_WINDOW": 1,
    }


def describe(mode):
    fmt = mode.format
    lines = [
        f"mode        {mode}",
        f"packing     {fmt.packing} (n={fmt.n})",
        f"W           {mode.W}",
        f"rows        {mode.rows_per_multiframe}",
        f"lead        {mode.lead}",
        f"RBD         {mode.RBD}",
        "advance     " + " ".join(f"{lane}->{physical}:{advance}" for lane, (physical, advance)
                                  in enumerate(zip(mode.lane_map, mode.advance))),
        "depth       " + " ".join(str(depth) for depth in mode.staging.depth),
    ]
    for physical in mode.lane_map:
        earliest, latest = mode.arrival_window(physical)
        lines.append(f"lane {physical} start of multiframe presented in cycles B{earliest:+d}..B{latest:+d}")
    lines.append(f"row 0 on smp_data from B{mode.RBD + OUTPUT_DELAY:+d}")
    lines.append("row  R_r  z_r  rel_s (slot 0..23)")
    for index, row in enumerate(mode.rows):
        positions = " ".join(str(position) for position in row.positions)
        lines.append(f"{index:3d} {row.end_octet:4d} {row.frame_word:4d}  {positions}")
    return "\n".join(lines)


# LANE SYNC AND LANE_LOST

@dataclass(frozen=True)
class LaneCycle:
    valid: int  # lane_valid, bit p for physical lane p
    somf: int  # lane_somf
    gate: int  # write gate open
    active: int  # lanes of the active set, 0 with ENABLE at 0


@dataclass(frozen=True)
class LaneReport:
    sync: int  # in sync with the word in the port register
    lost: int  # LANE_LOST events raised in this cycle


class LaneSync:
    """Port registers and sync state of the lanes, loaded only through each lane's write gate.

    The word presented in cycle a is in the port register in cycle a + 1, so a lane that leaves
    sync in cycle a raises its loss in cycle a + 1, for the active set of that cycle.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.port_valid = 0
        self.port_somf = 0
        self.in_sync = 0  # before the word in the port register

    def step(self, cycle):
        if cycle.active & ~cycle.gate:
            raise ScheduleError(f"active lanes {cycle.active:#04x} with write gates {cycle.gate:#04x}")

        sync = self.port_valid & (self.port_somf | self.in_sync)
        lost = self.in_sync & ~self.port_valid & cycle.active

        # Registers behind closed gates keep their values
        kept = ~cycle.gate
        self.in_sync = self.in_sync & kept | sync & cycle.gate
        self.port_valid = self.port_valid & kept | cycle.valid & cycle.gate
        self.port_somf = self.port_somf & kept | cycle.somf & cycle.gate
        return LaneReport(sync, lost)

    def run(self, cycles):
        return [self.step(cycle) for cycle in cycles]


# ERROR AND IRQ_ENABLE

SYSREF_WINDOW = 1 << 0
UNPACK_MISS = 1 << 1
DROPPED = 1 << 2
LANE_SKEW_SHIFT = 8
LANE_LOST_SHIFT = 16
ERROR_BITS = 0x00FF_FF07


def lane_lost_bits(lanes):
    return lanes << LANE_LOST_SHIFT


class EventCollector:
    """Events raised on dclk since the last status snapshot."""

    def __init__(self):
        self.events = 0

    def add(self, events):
        self.events |= events

    def snapshot(self):
        carried, self.events = self.events, 0
        return carried

    def reset(self):
        self.events = 0


class ErrorRegisters:
    """ERROR, IRQ_ENABLE and apb_irq, one pclk edge per call to edge()."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.error = 0
        self.irq_enable = 0
        self.irq = False

    def edge(self, snapshot=0, write=None):
        clear = 0
        enable = self.irq_enable
        if write is not None:
            register, data = write
            if register == "ERROR":
                clear = data & ERROR_BITS
            elif register == "IRQ_ENABLE":
                enable = data & ERROR_BITS

        # apb_irq is registered from the bits before this edge
        self.irq = bool(self.error & self.irq_enable)
        self.error = self.error & ~clear | snapshot & ERROR_BITS
        self.irq_enable = enable
