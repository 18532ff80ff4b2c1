# =============================================================================
# dogf_model.py : bit-exact reference model of the dogf block
# =============================================================================
"""Reference model of dogf at the ports, as given in doc/interface.rst.

DogfModel takes measurement-port words one at a time (send_word) and returns
the object-port words of every list that a word completes. core_reset() has
the effect of a core reset. The model has no cycle timing, so it sees only
the order of words, which is all that the specification makes visible.
"""

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

GRID = 64
WORDS = 512
CELLS_PER_WORD = 8
MAX_LABELS = 64
MAX_CLUSTERS = 32

SYNC = 0xA5C35A3C
OPCODE_CONFIG = 0x01
OPCODE_FRAME_START = 0x02
ADDRESS_SENSOR_MODEL = 0x00
ADDRESS_UPDATE = 0x01

RESET_SENSOR_MODEL = (0, -8, 6, 12, 24, -16, 3, 0)
RESET_DECAY = 1
RESET_OCCUPIED = 20
RESET_DYNAMIC = 12
RESET_SPEED = 4
RESET_STEP = 8

DISCARD_LIMIT = 65535
MASK128 = (1 << 128) - 1


# -----------------------------------------------------------------------------
# Field helpers
# -----------------------------------------------------------------------------

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def halfword(word, index):
    return (word >> (16 * index)) & 0xFFFF


def command_check(word):
    check = 0
    for index in range(1, 8):
        check ^= halfword(word, index)
    return check


# -----------------------------------------------------------------------------
# Word encoding
# -----------------------------------------------------------------------------

def encode_cell(evidence=0, doppler=0, mvx=0, mvy=0):
    return ((evidence & 7) | ((doppler & 1) << 3)
            | ((mvx & 0x3F) << 4) | ((mvy & 0x3F) << 10))


def decode_cell(cell):
    return (cell & 7, (cell >> 3) & 1, signed(cell >> 4, 6), signed(cell >> 10, 6))


def encode_measurement(cells):
    word = 0
    for index, cell in enumerate(cells):
        word |= (cell & 0xFFFF) << (16 * index)
    return word


def encode_command(opcode, address=0, payload=0, sync=SYNC, check=None):
    word = ((sync & 0xFFFFFFFF) << 96) | ((opcode & 0xFF) << 88) \
        | ((address & 0xFF) << 80) | ((payload & ((1 << 64) - 1)) << 16)
    if check is None:
        check = command_check(word)
    return word | (check & 0xFFFF)


def frame_start_word(address=0, payload=0):
    return encode_command(OPCODE_FRAME_START, address, payload)


def sensor_model_payload(increments):
    payload = 0
    for evidence, increment in enumerate(increments):
        payload |= (increment & 0xFF) << (8 * evidence)
    return payload


def update_payload(decay=RESET_DECAY, occupied=RESET_OCCUPIED, dynamic=RESET_DYNAMIC,
                   speed=RESET_SPEED, step=RESET_STEP):
    return ((decay & 3) | ((occupied & 0xFF) << 8) | ((dynamic & 0x1F) << 16)
            | ((speed & 0x3F) << 24) | ((step & 0x1F) << 32))


def sensor_model_word(increments):
    return encode_command(OPCODE_CONFIG, ADDRESS_SENSOR_MODEL, sensor_model_payload(increments))


def update_word(**values):
    return encode_command(OPCODE_CONFIG, ADDRESS_UPDATE, update_payload(**values))


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    sensor_model: tuple = RESET_SENSOR_MODEL
    decay: int = RESET_DECAY
    occupied: int = RESET_OCCUPIED
    dynamic: int = RESET_DYNAMIC
    speed: int = RESET_SPEED
    step: int = RESET_STEP

    def write(self, address, payload):
        if address == ADDRESS_SENSOR_MODEL:
            increments = tuple(signed(payload >> (8 * e), 8) for e in range(8))
            return Config(increments, self.decay, self.occupied, self.dynamic,
                          self.speed, self.step)
        return Config(self.sensor_model,
                      payload & 3,
                      signed(payload >> 8, 8),
                      (payload >> 16) & 0x1F,
                      (payload >> 24) & 0x3F,
                      (payload >> 32) & 0x1F)


def decode_command(word):
    """Return ("frame", None), ("config", (address, payload)) or None to discard."""
    if word >> 96 != SYNC or halfword(word, 0) != command_check(word):
        return None
    opcode = (word >> 88) & 0xFF
    if opcode == OPCODE_FRAME_START:
        return ("frame", None)
    address = (word >> 80) & 0xFF
    if opcode == OPCODE_CONFIG and address in (ADDRESS_SENSOR_MODEL, ADDRESS_UPDATE):
        return ("config", (address, (word >> 16) & ((1 << 64) - 1)))
    return None


# -----------------------------------------------------------------------------
# Cell update
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class CellState:
    L: int = 0
    D: int = 0
    vx: int = 0
    vy: int = 0
    tag: int = 0

    def pack(self):
        return ((self.L & 0xFF) | ((self.D & 0x1F) << 8) | ((self.vx & 0x3F) << 13)
                | ((self.vy & 0x3F) << 19) | ((self.tag & 0x7F) << 25))


ZERO_STATE = CellState()


def rnd(numerator, denominator):
    """numerator / denominator rounded to nearest, halves away from zero.

    sgn(a) floor((|a| + floor(d / 2)) / d), the rounding of the dogf Interface
    Specification, section 5.2, so that rnd(-a, d) = -rnd(a, d).
    """
    magnitude = (abs(numerator) + denominator // 2) // denominator
    return magnitude if numerator >= 0 else -magnitude


def decay_step(value, shift):
    """sgn(v) ceil(|v| / 2^shift): at least one toward zero for any nonzero v."""
    magnitude = -((-abs(value)) >> shift)
    return magnitude if value >= 0 else -magnitude


def update_cell(state, cell, config, priors):
    """Apply the update rules to one cell.

    Returns (state, dynamic, prior_used). The state keeps the old tag, which
    the resolution replaces. prior_used tells that an occupied cell took its
    velocity prior from a valid cluster prior.
    """
    evidence, doppler, mvx, mvy = decode_cell(cell)

    decayed = state.L - decay_step(state.L, config.decay + 2)
    log_odds = clamp(decayed + config.sensor_model[evidence], -127, 127)
    occupied = log_odds >= config.occupied
    hit = occupied and doppler and abs(mvx) + abs(mvy) >= config.speed

    if not occupied:
        belief = 0
    elif hit:
        belief = min(31, state.D + config.step)
    else:
        belief = state.D - decay_step(state.D, 2)
    dynamic = occupied and belief >= config.dynamic

    prior = None
    if state.tag & 0x40:
        prior = priors[state.tag & 0x1F]
    px, py = prior if prior is not None else (state.vx, state.vy)

    if not occupied:
        vx, vy = 0, 0
    elif doppler:
        vx = rnd(3 * mvx + 5 * px, 8)
        vy = rnd(3 * mvy + 5 * py, 8)
    else:
        vx, vy = px, py

    return CellState(log_odds, belief, vx, vy, state.tag), dynamic, occupied and prior is not None


# -----------------------------------------------------------------------------
# Labels and clusters
# -----------------------------------------------------------------------------

def label_segments(dynamic):
    """Give segment labels in raster order.

    dynamic is a 64 x 64 list of rows. Returns (labels, given, overflow) where
    labels[y][x] is the provisional label of a labelled cell (the smallest
    root among the labels it touched, or its new label) and None otherwise.
    """
    labels = [[None] * GRID for _ in range(GRID)]
    parent = []

    def root(label):
        while parent[label] != label:
            label = parent[label]
        return label

    overflow = False
    for y in range(GRID):
        for word in range(GRID // CELLS_PER_WORD):
            x = word * CELLS_PER_WORD
            end_of_word = x + CELLS_PER_WORD
            while x < end_of_word:
                if not dynamic[y][x]:
                    x += 1
                    continue
                x0 = x
                while x < end_of_word and dynamic[y][x]:
                    x += 1
                x1 = x - 1

                touched = set()
                if x0 > 0 and labels[y][x0 - 1] is not None:
                    touched.add(root(labels[y][x0 - 1]))
                if y > 0:
                    for column in range(max(0, x0 - 1), min(GRID - 1, x1 + 1) + 1):
                        if labels[y - 1][column] is not None:
                            touched.add(root(labels[y - 1][column]))

                if touched:
                    label = min(touched)
                    for other in touched:
                        parent[other] = label
                elif len(parent) < MAX_LABELS:
                    label = len(parent)
                    parent.append(label)
                else:
                    overflow = True
                    continue
                for column in range(x0, x1 + 1):
                    labels[y][column] = label
    return labels, len(parent), overflow


def find_clusters(labelled):
    """Return the 8-connected components of labelled cells in raster order of first cell."""
    seen = [[False] * GRID for _ in range(GRID)]
    clusters = []
    for y in range(GRID):
        for x in range(GRID):
            if not labelled[y][x] or seen[y][x]:
                continue
            cells = []
            stack = [(y, x)]
            seen[y][x] = True
            while stack:
                cy, cx = stack.pop()
                cells.append((cy, cx))
                for ny in range(max(0, cy - 1), min(GRID, cy + 2)):
                    for nx in range(max(0, cx - 1), min(GRID, cx + 2)):
                        if labelled[ny][nx] and not seen[ny][nx]:
                            seen[ny][nx] = True
                            stack.append((ny, nx))
            clusters.append(sorted(cells))
    return clusters


# -----------------------------------------------------------------------------
# Records and header
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Record:
    cluster: int
    n: int
    cx: int
    cy: int
    vxq: int
    vyq: int
    sxx: int
    syy: int
    sxy: int

    def words(self):
        word_a = ((self.cluster & 0x1F) << 57) | ((self.n & 0x1FFF) << 44) \
            | ((self.cx & 0x3FF) << 34) | ((self.cy & 0x3FF) << 24) \
            | ((self.vxq & 0xFFF) << 12) | (self.vyq & 0xFFF)
        word_b = (1 << 62) | ((self.cluster & 0x1F) << 57) | ((self.sxx & 0x3FFFF) << 39) \
            | ((self.syy & 0x3FFFF) << 21) | ((self.sxy & 0x7FFFF) << 2)
        return word_a, word_b


def make_record(cluster, points):
    """points: (x, y, vx, vy) of every cell of the cluster."""
    n = len(points)
    sx = sum(p[0] for p in points)
    sy = sum(p[1] for p in points)
    sxx = sum(p[0] * p[0] for p in points)
    syy = sum(p[1] * p[1] for p in points)
    sxy = sum(p[0] * p[1] for p in points)
    svx = sum(p[2] for p in points)
    svy = sum(p[3] for p in points)

    return Record(cluster, n,
                  rnd(16 * sx, n), rnd(16 * sy, n),
                  rnd(16 * svx, n), rnd(16 * svy, n),
                  rnd(256 * (n * sxx - sx * sx), n * n),
                  rnd(256 * (n * syy - sy * sy), n * n),
                  rnd(256 * (n * sxy - sx * sy), n * n))


@dataclass
class FrameResult:
    frame: int
    labels: int
    label_ovf: bool
    clusters_found: int
    cluster_ovf: bool
    cut: bool
    restart: bool
    discarded: int
    records: list = field(default_factory=list)
    dynamic_cells: int = 0
    prior_cells: int = 0

    @property
    def clusters(self):
        return len(self.records)

    def header(self):
        return ((1 << 63) | ((self.frame & 0x7F) << 56) | ((self.clusters & 0x3F) << 50)
                | ((self.labels & 0x7F) << 43) | (int(self.label_ovf) << 42)
                | (int(self.cluster_ovf) << 41) | (int(self.cut) << 40)
                | (int(self.restart) << 39) | ((self.discarded & 0xFFFF) << 23))

    def words(self):
        words = [self.header()]
        for record in self.records:
            words.extend(record.words())
        return words


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class DogfModel:
    """The dogf block seen from its ports."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.registers = Config()
        self.working = Config()
        self.grid = [[ZERO_STATE] * GRID for _ in range(GRID)]
        self.priors = [None] * MAX_CLUSTERS
        self.frame_number = 0
        self.discarded = 0
        self.restart = True
        self.cut = False
        self.word_index = None
        self.dynamic = None
        self.frames = []

    def mark_cut(self):
        """Set the cut bit of the next header (the bench cut the previous list)."""
        self.cut = True

    @property
    def in_frame(self):
        return self.word_index is not None

    def send_word(self, word):
        """Take one measurement-port word; return the object words it completes."""
        word &= MASK128
        if self.in_frame:
            return self._measurement(word)

        command = decode_command(word)
        if command is None:
            self.discarded = min(DISCARD_LIMIT, self.discarded + 1)
        elif command[0] == "config":
            self.registers = self.registers.write(*command[1])
        else:
            self._frame_start()
        return []

    def _frame_start(self):
        self.working = self.registers
        self.frame_discarded = self.discarded
        self.discarded = 0
        self.word_index = 0
        self.dynamic = [[False] * GRID for _ in range(GRID)]
        self.prior_cells = 0

    def _measurement(self, word):
        y, k = divmod(self.word_index, GRID // CELLS_PER_WORD)
        for i in range(CELLS_PER_WORD):
            x = k * CELLS_PER_WORD + i
            state, dynamic, prior_used = update_cell(self.grid[y][x], halfword(word, i),
                                                     self.working, self.priors)
            self.grid[y][x] = state
            self.dynamic[y][x] = dynamic
            self.prior_cells += prior_used

        self.word_index += 1
        if self.word_index < WORDS:
            return []
        self.word_index = None
        return self._resolve().words()

    def _resolve(self):
        labels, given, label_ovf = label_segments(self.dynamic)
        labelled = [[label is not None for label in row] for row in labels]
        clusters = find_clusters(labelled)
        kept = clusters[:MAX_CLUSTERS]

        result = FrameResult(frame=self.frame_number & 0x7F, labels=given, label_ovf=label_ovf,
                             clusters_found=len(clusters), cluster_ovf=len(clusters) > MAX_CLUSTERS,
                             cut=self.cut, restart=self.restart, discarded=self.frame_discarded,
                             dynamic_cells=sum(map(sum, self.dynamic)),
                             prior_cells=self.prior_cells)

        # tags and priors for the next frame
        tags = [[0] * GRID for _ in range(GRID)]
        priors = [None] * MAX_CLUSTERS
        for cluster, cells in enumerate(kept):
            points = []
            for y, x in cells:
                state = self.grid[y][x]
                points.append((x, y, state.vx, state.vy))
                tags[y][x] = 0x40 | cluster
            record = make_record(cluster, points)
            result.records.append(record)
            priors[cluster] = (rnd(record.vxq, 16), rnd(record.vyq, 16))
        for y in range(GRID):
            for x in range(GRID):
                state = self.grid[y][x]
                if state.tag != tags[y][x]:
                    self.grid[y][x] = CellState(state.L, state.D, state.vx, state.vy, tags[y][x])
        self.priors = priors

        self.frame_number += 1
        self.restart = False
        self.cut = False
        self.last_labels = labels
        self.last_clusters = clusters
        self.frames.append(result)
        return result
