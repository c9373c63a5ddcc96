"""Reference model of the Jacana-MAU stage.

The model runs vectors and bubbles in their order at the input and applies a
table command whole at the bubble that carries it, which is what every vector
before and after that bubble sees. Ring timing is not modelled. Memory words
that were never written are None, and anything that reads one raises Unknown.
"""

MASK32 = 0xFFFFFFFF
POLYNOMIALS = (0x07, 0x1D, 0x2F, 0x9B)

# ring word kinds and statuses
READ_REQUEST, WRITE_REQUEST, READ_RESPONSE, WRITE_RESPONSE = 0, 1, 2, 3
OK, BUSY, RESET, ERROR = 0, 1, 2, 3

# ring registers
IDENT = 0x0000
RING_STATUS = 0x0001
RING_RESULT = 0x0002

# core registers
KEY_SELECT = 0x0100
HASH_SEED = 0x0108
SALU_FIELD = 0x010C
DEFAULT_INSTR = 0x010D
DEFAULT_ACTION = 0x010E
STAGE_MATCH = 0x0110
STAGE_ACTION = 0x0114
STAGE_INSTR = 0x0118
STAGE_COUNTER = 0x0120
COMMAND = 0x0130
ABORT = 0x0131

# table command opcodes
WRITE_ENTRY, READ_ENTRY, WRITE_INSTR, READ_INSTR = 1, 2, 3, 4
WRITE_COUNTER, READ_COUNTER, INIT = 5, 6, 7

# ALU opcodes; SMIN and SMAX exist only in the metal stepping
NOP, SET, ADD, SUB, AND, OR, XOR, NOT, MIN, MAX, SMIN, SMAX = range(12)

# operand selects
ACTION_0, ACTION_1, SALU_0, SALU_1, ZERO = 16, 17, 18, 19, 20

# instruction sets and the IDENT version of each
BASE, METAL = "base", "metal"
VERSIONS = {BASE: 0x01, METAL: 0x11}


class Unknown(Exception):
    """A vector or command read a memory word that was never written."""


def crc8(key, seed, polynomial):
    crc = seed & 0xFF
    for bit in range(111, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((key >> bit) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= polynomial
    return crc


# hand-worked CRC values
for _polynomial in POLYNOMIALS:
    assert crc8(0, 0, _polynomial) == 0
    assert crc8(1, 0, _polynomial) == _polynomial
    assert crc8(1 << 111, 0x80, _polynomial) == 0
assert crc8(2, 0, 0x07) == 0x0E
assert crc8(2, 0, 0x9B) == 0xAD
assert crc8(3, 0, 0x07) == 0x09
# catalogue check values (SMBUS, GSM-A, LTE), since leading zero bits leave a zero seed unchanged
assert crc8(int.from_bytes(b"123456789", "big"), 0, 0x07) == 0xF4
assert crc8(int.from_bytes(b"123456789", "big"), 0, 0x1D) == 0x37
assert crc8(int.from_bytes(b"123456789", "big"), 0, 0x9B) == 0xEA


def halves(vector):
    return [(vector >> (16 * h)) & 0xFFFF for h in range(32)]


def containers(vector):
    return [(vector >> (32 * k)) & MASK32 for k in range(16)]


def join_containers(values):
    vector = 0
    for k, value in enumerate(values):
        vector |= (value & MASK32) << (32 * k)
    return vector


def make_entry(key, valid=1, instr_address=0, salu0=0, salu1=0, salu_index=0):
    return (key & ((1 << 112) - 1)) | (valid << 112) | ((instr_address & 0x3F) << 113) \
        | (salu0 << 119) | (salu1 << 120) | ((salu_index & 0x7F) << 121)


def make_slot(opcode, a_select, b_select=0, immediate=None):
    if immediate is not None:
        b_field = 0x40 | (immediate & 0x3F)
    else:
        b_field = b_select & 0x3F
    return (opcode & 0xF) | ((a_select & 0x1F) << 4) | (b_field << 9)


def make_instr(slots):
    word = 0
    for i, slot in enumerate(slots):
        word |= (slot & 0xFFFF) << (16 * i)
    return word


def command_word(opcode, way=0, salu=0, index=0):
    return (opcode & 0xF) | ((way & 3) << 4) | ((salu & 1) << 4) | ((index & 0xFF) << 8)


def signed(value):
    return value - (1 << 32) if value & 0x80000000 else value


def alu(opcode, a, b, own, instruction_set=BASE):
    if opcode == SET:
        return b
    if opcode == ADD:
        return (a + b) & MASK32
    if opcode == SUB:
        return (a - b) & MASK32
    if opcode == AND:
        return a & b
    if opcode == OR:
        return a | b
    if opcode == XOR:
        return a ^ b
    if opcode == NOT:
        return ~a & MASK32
    if opcode == MIN:
        return min(a, b)
    if opcode == MAX:
        return max(a, b)
    if instruction_set == METAL and opcode == SMIN:
        return min(a, b, key=signed)
    if instruction_set == METAL and opcode == SMAX:
        return max(a, b, key=signed)
    return own


# hand-worked signed results
assert alu(SMIN, 0x80000000, 0x7FFFFFFF, 5, METAL) == 0x80000000
assert alu(SMAX, 0x80000000, 0x7FFFFFFF, 5, METAL) == 0x7FFFFFFF
assert alu(SMAX, 0xFFFFFFFF, 0, 5, METAL) == 0
assert alu(SMIN, 0xFFFFFFFE, 0xFFFFFFFF, 5, METAL) == 0xFFFFFFFE
assert alu(MIN, 0xFFFFFFFF, 0, 5, METAL) == 0
assert alu(SMIN, 0x80000000, 0x7FFFFFFF, 5, BASE) == 5
assert alu(12, 1, 2, 5, METAL) == 5


class Stage:
    def __init__(self, alu_slots=16, instruction_set=BASE):
        assert 12 <= alu_slots <= 16
        assert instruction_set in VERSIONS
        self.alu_slots = alu_slots
        self.instruction_set = instruction_set
        self.match = [[None] * 256 for _ in range(4)]
        self.action = [[None] * 256 for _ in range(4)]
        self.instr = [None] * 64
        self.counter = [[None] * 128 for _ in range(2)]
        self.reset_core()
        self.reset_ring()

    # resets

    def reset_core(self):
        self.key_select = [0] * 7
        self.hash_seed = [0] * 4
        self.salu_field = [0, 0]
        self.default_instr = 0
        self.default_action = [0, 0]
        self.stage_match = [None] * 4
        self.stage_action = [None] * 2
        self.stage_instr = [None] * 8
        self.stage_counter = [None] * 2
        self.command = None
        self.pending = False
        self.waiting = False
        self.aborted = False

    def reset_ring(self):
        self.last_status = OK
        self.ring_result = 0

    def core_reset(self, entry_started=False):
        """Core reset. A pending command is dropped, except a WRITE_ENTRY whose bubble has
        reached the match banks: that one still writes its action word, so it lands whole."""
        if entry_started:
            assert self.pending and self.waiting and self.command & 0xF == WRITE_ENTRY
            self.bubble()
        self.reset_core()

    def ring_reset(self):
        """Ring reset. The core keeps its registers, memories and any waiting command, and no
        request that the core has already run runs again."""
        self.reset_ring()

    # vector path

    def key(self, vector):
        half = halves(vector)
        key = 0
        for field, select in enumerate(self.key_select):
            key |= half[select] << (16 * field)
        return key

    def indices(self, vector):
        key = self.key(vector)
        return [crc8(key, self.hash_seed[w], POLYNOMIALS[w]) for w in range(4)]

    def lookup(self, vector):
        """Winning way and index, or (None, None) on a miss."""
        key = self.key(vector)
        for way, index in enumerate(self.indices(vector)):
            entry = self.match[way][index]
            if entry is None:
                raise Unknown("match way %d index %d" % (way, index))
            if (entry >> 112) & 1 and entry & ((1 << 112) - 1) == key:
                return way, index
        return None, None

    def is_state_free(self, vector):
        """True when the vector changes no state (a miss or a hit without SALUs)."""
        way, index = self.lookup(vector)
        if way is None:
            return True
        entry = self.match[way][index]
        return not (entry >> 119) & 3

    def vector(self, vector):
        half = halves(vector)
        source = containers(vector)
        way, index = self.lookup(vector)
        salu_result = [0, 0]
        if way is None:
            instr_address = self.default_instr
            action = self.default_action[0] | (self.default_action[1] << 32)
        else:
            entry = self.match[way][index]
            instr_address = (entry >> 113) & 0x3F
            action = self.action[way][index]
            if action is None:
                raise Unknown("action way %d index %d" % (way, index))
            salu_index = (entry >> 121) & 0x7F
            for k in range(2):
                if (entry >> (119 + k)) & 1:
                    pair = self.counter[k][salu_index]
                    if pair is None:
                        raise Unknown("counter %d index %d" % (k, salu_index))
                    count = (pair[0] + 1) & MASK32
                    total = (pair[1] + half[self.salu_field[k]]) & MASK32
                    self.counter[k][salu_index] = (count, total)
                    salu_result[k] = total
        instr = self.instr[instr_address]
        if instr is None:
            raise Unknown("instruction %d" % instr_address)
        operand = source + [action & MASK32, action >> 32] + salu_result + [0] * 12
        result = list(source)
        for i in range(self.alu_slots):
            slot = (instr >> (16 * i)) & 0xFFFF
            opcode = slot & 0xF
            a = operand[(slot >> 4) & 0x1F]
            b_field = (slot >> 9) & 0x7F
            b = b_field & 0x3F if b_field & 0x40 else operand[b_field & 0x1F]
            result[i] = alu(opcode, a, b, source[i], self.instruction_set)
        return join_containers(result)

    # table commands

    def bubble(self):
        if not (self.pending and self.waiting):
            return
        command = self.command
        opcode = command & 0xF
        index = (command >> 8) & 0xFF
        if opcode == INIT:
            index = self.init_index
            for way in range(4):
                self.match[way][index] = 0
            if index < 128:
                for k in range(2):
                    self.counter[k][index] = (0, 0)
            self.init_index += 1
            if self.init_index == 256:
                self.pending = self.waiting = False
            return
        way = (command >> 4) & 3
        salu = (command >> 4) & 1
        if opcode == WRITE_ENTRY:
            self.match[way][index] = self.staged(self.stage_match, 32)
            self.action[way][index] = self.staged(self.stage_action, 32)
        elif opcode == READ_ENTRY:
            self.stage_match = self.split(self.match[way][index], 4)
            self.stage_action = self.split(self.action[way][index], 2)
        elif opcode == WRITE_INSTR:
            self.instr[index & 0x3F] = self.staged(self.stage_instr, 32)
        elif opcode == READ_INSTR:
            self.stage_instr = self.split(self.instr[index & 0x3F], 8)
        elif opcode == WRITE_COUNTER:
            pair = self.stage_counter
            self.counter[salu][index & 0x7F] = None if None in pair else tuple(pair)
        elif opcode == READ_COUNTER:
            pair = self.counter[salu][index & 0x7F]
            self.stage_counter = [None, None] if pair is None else list(pair)
        self.pending = self.waiting = False

    def run_pending(self):
        """Finish a pending command, as idle bubbles would."""
        while self.pending and self.waiting:
            self.bubble()

    @staticmethod
    def staged(words, width):
        if None in words:
            return None
        value = 0
        for n, word in enumerate(words):
            value |= word << (width * n)
        return value

    @staticmethod
    def split(value, count):
        if value is None:
            return [None] * count
        return [(value >> (32 * n)) & MASK32 for n in range(count)]

    # core registers

    def command_status(self):
        return int(self.pending) | (int(self.waiting) << 1) | (int(self.aborted) << 2)

    def read_register(self, address):
        """Status and data of a core register read; data None when undefined."""
        if KEY_SELECT <= address < KEY_SELECT + 7:
            return OK, self.key_select[address - KEY_SELECT]
        if HASH_SEED <= address < HASH_SEED + 4:
            return OK, self.hash_seed[address - HASH_SEED]
        if address == SALU_FIELD:
            return OK, self.salu_field[0] | (self.salu_field[1] << 8)
        if address == DEFAULT_INSTR:
            return OK, self.default_instr
        if address in (DEFAULT_ACTION, DEFAULT_ACTION + 1):
            return OK, self.default_action[address - DEFAULT_ACTION]
        if STAGE_MATCH <= address < STAGE_MATCH + 4:
            return OK, self.stage_match[address - STAGE_MATCH]
        if STAGE_ACTION <= address < STAGE_ACTION + 2:
            return OK, self.stage_action[address - STAGE_ACTION]
        if STAGE_INSTR <= address < STAGE_INSTR + 8:
            return OK, self.stage_instr[address - STAGE_INSTR]
        if STAGE_COUNTER <= address < STAGE_COUNTER + 2:
            return OK, self.stage_counter[address - STAGE_COUNTER]
        if address == COMMAND:
            return OK, self.command_status()
        return ERROR, None

    def write_register(self, address, data):
        data &= MASK32
        if KEY_SELECT <= address < KEY_SELECT + 7:
            self.key_select[address - KEY_SELECT] = data & 0x1F
        elif HASH_SEED <= address < HASH_SEED + 4:
            self.hash_seed[address - HASH_SEED] = data & 0xFF
        elif address == SALU_FIELD:
            self.salu_field = [data & 0x1F, (data >> 8) & 0x1F]
        elif address == DEFAULT_INSTR:
            self.default_instr = data & 0x3F
        elif address in (DEFAULT_ACTION, DEFAULT_ACTION + 1):
            self.default_action[address - DEFAULT_ACTION] = data
        elif STAGE_MATCH <= address < STAGE_ACTION + 2 or STAGE_INSTR <= address < STAGE_COUNTER + 2:
            if self.pending:
                return ERROR
            if address < STAGE_ACTION:
                self.stage_match[address - STAGE_MATCH] = data
            elif address < STAGE_INSTR:
                self.stage_action[address - STAGE_ACTION] = data
            elif address < STAGE_COUNTER:
                self.stage_instr[address - STAGE_INSTR] = data
            else:
                self.stage_counter[address - STAGE_COUNTER] = data
        elif address == COMMAND:
            opcode = data & 0xF
            if self.pending or not WRITE_ENTRY <= opcode <= INIT:
                return ERROR
            self.command = data & 0xFFFF
            self.pending = self.waiting = True
            self.aborted = False
            self.init_index = 0
        elif address == ABORT:
            if self.pending and self.waiting:
                self.pending = self.waiting = False
                self.aborted = True
        else:
            return ERROR
        return OK

    # ring node

    def ring_register(self, address):
        if address == IDENT:
            return (0x4A4D << 16) | (VERSIONS[self.instruction_set] << 8) | self.alu_slots
        if address == RING_RESULT:
            return self.ring_result
        return None

    def ring_answer(self, valid, kind, hop, address, data, status=0, core_busy=False, core_in_reset=False):
        """The word that leaves the node for one incoming word.

        Returns (valid, kind, hop, address, data, status, launched). data is
        None where the answer leaves it open. A launched request still has to
        be run with read_register() or write_register().
        """
        if not valid:
            return 0, None, None, None, None, None, False
        if kind >= READ_RESPONSE:
            return 1, kind, hop, address, data, status, False
        if hop:
            return 1, kind, hop - 1, address, data, status, False
        response = kind + 2
        if address < 0x0100:
            if kind == WRITE_REQUEST:
                return 1, response, 0, address, data, ERROR, False
            if address in (IDENT, RING_RESULT):
                return 1, response, 0, address, self.ring_register(address), OK, False
            if address == RING_STATUS:
                return 1, response, 0, address, None, OK, False
            return 1, response, 0, address, 0, ERROR, False
        if core_in_reset:
            return 1, response, 0, address, None, RESET, False
        if core_busy:
            return 1, response, 0, address, None, BUSY, False
        return 1, response, 0, address, data if kind == WRITE_REQUEST else 0, OK, True
