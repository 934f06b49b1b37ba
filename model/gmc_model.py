# VENCE-GMC bit-exact reference model

HUES = 64
POINTS = 33
ROWS = 8
FIELDS = 5
MAX12 = 4095
MAX32 = 2**32 - 1
SECTORS = 16

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

INV = [0] + [(8192 + w) // (2 * w) for w in range(1, 128)]


def clamp(value, low, high):
    return max(low, min(high, value))


# Table


class Table:

    def __init__(self, even=None, odd=None):
        self.banks = [list(even or [0] * 256), list(odd or [0] * 256)]
        for bank in self.banks:
            if len(bank) != 256:
                raise ValueError("a bank holds 256 rows")

    @staticmethod
    def address(hue, row):
        return ((hue >> 1) << 3) | row

    @staticmethod
    def pack(fields):
        word = 0
        for f, value in enumerate(fields):
            if not 0 <= value <= MAX12:
                raise ValueError("field out of 12-bit range: %r" % value)
            word |= value << (12 * f)
        return word

    @staticmethod
    def unpack(word):
        return [(word >> (12 * f)) & MAX12 for f in range(FIELDS)]

    @classmethod
    def from_grid(cls, boundary, cusp_l, cusp_c):
        even = [0] * 256
        odd = [0] * 256
        banks = (even, odd)
        for h in range(HUES):
            for r in range(ROWS):
                fields = [boundary[h][4 * r + f] for f in range(FIELDS)]
                if r == 0:
                    fields[0] = cusp_l[h]
                if r == ROWS - 1:
                    fields[4] = cusp_c[h ^ 1]
                banks[h & 1][cls.address(h, r)] = cls.pack(fields)
        return cls(even, odd)

    def to_grid(self):
        boundary = [[self.point(h, p) for p in range(POINTS)] for h in range(HUES)]
        cusp_l = [self.cusp(h)[0] for h in range(HUES)]
        cusp_c = [self.cusp(h)[1] for h in range(HUES)]
        return boundary, cusp_l, cusp_c

    def rows(self, bank):
        return list(self.banks[bank])

    def row(self, bank, address):
        return self.banks[bank][address]

    def field(self, bank, address, f):
        return (self.banks[bank][address] >> (12 * f)) & MAX12

    def write(self, bank, address, word):
        self.banks[bank][address] = word & (2**64 - 1)

    def cusp(self, hue):
        lc = self.field(hue & 1, self.address(hue, 0), 0)
        cc = self.field((hue & 1) ^ 1, self.address(hue ^ 1, ROWS - 1), 4)
        return lc, cc

    def point(self, hue, p):
        if p == 0 or p == POINTS - 1:
            return 0
        r = min(p >> 2, ROWS - 1)
        return self.boundary_field(hue, r, p - 4 * r)

    def boundary_field(self, hue, r, f):
        # field 0 of row 0 and field 4 of row 7 hold the cusp, not boundary points
        if (r == 0 and f == 0) or (r == ROWS - 1 and f == 4):
            return 0
        return self.field(hue & 1, self.address(hue, r), f)

    def copy(self):
        return Table(self.banks[0], self.banks[1])

    def __eq__(self, other):
        return isinstance(other, Table) and self.banks == other.banks


# CORDIC


def cordic(ct, cp):
    x0 = ct - 2048
    y0 = cp - 2048
    if x0 < 0:
        x, y, z = -x0 << 3, -y0 << 3, 32768
    else:
        x, y, z = x0 << 3, y0 << 3, 0

    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle

    hue = ((z + 8) >> 4) & MAX12
    chroma = min(MAX12, (x * 19898 + 2**17) >> 18)
    return hue, chroma


# Boundary search


def cusp_pass(i, chroma, focus, lc, cc):
    di = i - focus
    p1 = chroma * lc
    p2 = di * cc
    n1 = focus * cc
    n2 = 4096 * cc - n1
    d1 = p1 - p2
    d2 = 4096 * chroma - p1 + p2
    j0 = 0
    for j in range(1, 9):
        if j * d1 <= 4 * n1 and j * d2 <= 4 * n2:
            j0 += 1
    return j0, 64 * j0 + 64


def halving_pass(i, hue, chroma, focus, table, t, step):
    h = hue >> 6
    hf = hue & 63
    h_next = (h + 1) % HUES
    di = i - focus

    iq = clamp(focus + ((t * di + 128) >> 8), 0, MAX12)
    cq = min(MAX12, (t * chroma + 128) >> 8)
    li = iq >> 7
    lf = iq & 127
    r = li >> 2
    j = li & 3

    hue_boundary = []
    for g in (h, h_next):
        a = table.boundary_field(g, r, j)
        b = table.boundary_field(g, r, j + 1)
        hue_boundary.append((a * (128 - lf) + b * lf + 64) >> 7)
    boundary = (hue_boundary[0] * (64 - hf) + hue_boundary[1] * hf + 32) >> 6

    t_next = t + step if cq <= boundary else t - step
    return {
        "t_before": t,
        "t_after": t_next,
        "Iq": iq,
        "Cq": cq,
        "row": r,
        "B_h": hue_boundary[0],
        "B_h1": hue_boundary[1],
        "B": boundary,
    }


def search_trace(i, hue, chroma, focus, table):
    h = hue >> 6
    lc, cc = table.cusp(h)
    j0, t = cusp_pass(i, chroma, focus, lc, cc)

    own = Table.address(h, 0)
    other = Table.address(h ^ 1, ROWS - 1)
    reads = {h & 1: own, (h & 1) ^ 1: other}
    passes = [{
        "pass": 0,
        "even_address": reads[0],
        "odd_address": reads[1],
        "t_before": None,
        "t_after": t,
        "Lc": lc,
        "Cc": cc,
        "j0": j0,
    }]

    h_next = (h + 1) % HUES
    for k in range(4):
        result = halving_pass(i, hue, chroma, focus, table, t, 32 >> k)
        reads = {h & 1: Table.address(h, result["row"]),
                 h_next & 1: Table.address(h_next, result["row"])}
        result["pass"] = k + 1
        result["even_address"] = reads[0]
        result["odd_address"] = reads[1]
        passes.append(result)
        t = result["t_after"]
    return passes


def search(i, hue, chroma, focus, table):
    h = hue >> 6
    lc, cc = table.cusp(h)
    _, t = cusp_pass(i, chroma, focus, lc, cc)
    for k in range(4):
        t = halving_pass(i, hue, chroma, focus, table, t, 32 >> k)["t_after"]
    return t


# Compressor


def gain(boundary_t, strength):
    x = min(1023, (131072 + boundary_t) // (2 * boundary_t))
    w = strength >> 1
    k = 256 - w
    if x <= k:
        g = 256
    else:
        if w == 0 or x >= k + 2 * w:
            y = 256
        else:
            e = x - k
            y = min(256, x - ((e * e * INV[w] + 8192) >> 14))
        g = min(256, (y * boundary_t + 128) >> 8)
    return g, x


def compress(i, ct, cp, boundary_t, strength, focus):
    g, x = gain(boundary_t, strength)
    i_out = clamp(focus + ((g * (i - focus) + 128) >> 8), 0, MAX12)
    ct_out = clamp(2048 + ((g * (ct - 2048) + 128) >> 8), 0, MAX12)
    cp_out = clamp(2048 + ((g * (cp - 2048) + 128) >> 8), 0, MAX12)
    excess = max(0, x - 256)
    return i_out, ct_out, cp_out, excess


# Pixel


def split(tdata):
    return (tdata >> 24) & MAX12, (tdata >> 12) & MAX12, tdata & MAX12


def join(i, ct, cp):
    return (i << 24) | (ct << 12) | cp


def pixel(tdata, strengths, focus, table):
    i, ct, cp = split(tdata)
    hue, chroma = cordic(ct, cp)
    sector = hue >> 8
    boundary_t = search(i, hue, chroma, focus, table)
    i_out, ct_out, cp_out, excess = compress(i, ct, cp, boundary_t, strengths[sector], focus)
    return join(i_out, ct_out, cp_out), sector, excess


# Stream level

BLOCK_SIZE = 128
BLOCK_COLUMNS = 30
BLOCK_ROWS = 17
WORDS_PER_ROW = BLOCK_COLUMNS // 2

REGISTER_DEFAULTS = {
    "FOCUS": 2048,
    "FRAME_LINES": 2160,
    "STRENGTH_INIT": 128,
    "ALPHA_STILL": 0x20,
    "ALPHA_MOTION": 0xC0,
    "DIFF_GATE": 0x00010000,
    "CUT_LEVEL": 0x00100000,
    "EXCESS_SHIFT": 16,
}

REGISTER_WIDTHS = {
    "FOCUS": 12,
    "FRAME_LINES": 12,
    "STRENGTH_INIT": 8,
    "ALPHA_STILL": 8,
    "ALPHA_MOTION": 8,
    "DIFF_GATE": 32,
    "CUT_LEVEL": 32,
    "EXCESS_SHIFT": 5,
}


class ModelError(Exception):
    pass


def block_level(total):
    return min(65535, (total + 512) >> 10)


def strength_update(old, excess, block_diff, prev_valid, registers):
    new = []
    cut = (not prev_valid) or block_diff > registers["CUT_LEVEL"]
    if cut:
        alpha = None
    elif block_diff <= registers["DIFF_GATE"]:
        alpha = registers["ALPHA_STILL"]
    else:
        alpha = registers["ALPHA_MOTION"]
    for s in range(SECTORS):
        target = min(255, excess[s] >> registers["EXCESS_SHIFT"])
        if cut:
            new.append(target)
        else:
            new.append(clamp(old[s] + ((alpha * (target - old[s]) + 128) >> 8), 0, 255))
    return new, cut


class Block:

    def __init__(self, table, registers=None):
        self.table = table.copy()
        self.reset_window = None
        self.registers_held = False
        self.last_start = None
        self.first_pending = True
        self.registers = dict(REGISTER_DEFAULTS)
        for name, value in (registers or {}).items():
            self.set_register(name, value)
        self.frames = []
        self.complete_count = 0
        self.pending_table = None
        self.lines_written = False
        self.reset()

    def set_register(self, name, value):
        if name not in REGISTER_WIDTHS:
            raise KeyError(name)
        # a write after a timed configuration reset comes after its last edge
        self._reset_registers()
        self.registers[name] = value & ((1 << REGISTER_WIDTHS[name]) - 1)
        # any write to FRAME_LINES makes the next frame a scene cut
        if name == "FRAME_LINES":
            self.lines_written = True
        self._follow_registers()

    def configuration_reset(self, first=None, last=None):
        # Every register back to its reset value; counts as a FRAME_LINES write. Without
        # cycles it acts at this stream position. With first and last, the clk edges of
        # the first and last cfg_clk edges at which it acts (R1 and Rk), it applies to
        # each frame start by the cycle of its first pixel (interface specification,
        # Registers).
        if first is None and last is None:
            self.registers = dict(REGISTER_DEFAULTS)
            self.lines_written = True
            self._follow_registers()
            return
        if first is None or last is None or last < first:
            raise ModelError("a timed configuration reset needs R1 <= Rk")
        if self.reset_window is not None:
            raise ModelError("a timed configuration reset is already pending")
        if self.last_start is not None and self.last_start >= first - 1:
            raise ModelError("a frame started at cycle %d, inside the reset at R1 = %d"
                             % (self.last_start, first))
        # the strength update reads these at a time that the reset is not ordered against
        for name, value in self.registers.items():
            if name != "FRAME_LINES" and value != REGISTER_DEFAULTS[name]:
                raise ModelError("%s is not at its reset value across a timed configuration reset"
                                 % name)
        self.reset_window = (first, last)
        self.registers_held = True

    def _reset_registers(self):
        # the registers of a timed configuration reset, once it has acted
        if self.registers_held:
            self.registers = dict(REGISTER_DEFAULTS)
            self.registers_held = False
            self._follow_registers()

    def _follow_registers(self):
        # From rst_n until the first frame starts, the set in use is FOCUS and STRENGTH_INIT
        # as they stand. Only the update changes it after that.
        if self.first_pending:
            self.strengths = [self.registers["STRENGTH_INIT"]] * SECTORS
            self.focus = self.registers["FOCUS"]

    def set_table(self, table):
        # a window requested in mid-frame opens at the frame's end
        self.pending_table = table.copy()
        if not self.in_frame:
            self._apply_table()

    def _apply_table(self):
        if self.pending_table is not None:
            self.table = self.pending_table
            self.pending_table = None

    def reset(self):
        self.first_pending = True
        self._follow_registers()
        self.prev_valid = False
        self.in_frame = False
        self._apply_table()
        # statistics banks hold unknown contents after reset
        self.banks = [[None] * 256, [None] * 256]
        self.bank = 0

    def _start_frame(self, cycle=None):
        self._apply_table()
        self.in_frame = True
        reset_after = False
        if self.reset_window is not None:
            # Frames from R1 - 1 to Rk - 1 are scene cuts, and so is the first one after.
            # Those up to R1 sample the old registers.
            first, last = self.reset_window
            if cycle is None:
                raise ModelError("a frame start needs its cycle while a configuration reset is pending")
            if cycle >= first - 1:
                self.lines_written = True
                if cycle > first:
                    self._reset_registers()
                if cycle >= last:
                    self.reset_window = None
                    reset_after = True
        if cycle is not None:
            self.last_start = cycle
        if self.lines_written:
            self.prev_valid = False
            self.lines_written = False
        self._follow_registers()
        self.first_pending = False
        self.frame_lines = self.registers["FRAME_LINES"]
        self.frame_start = cycle
        if reset_after:
            self._reset_registers()
        self.line = 0
        self.column = 0
        self.pixels = 0
        self.excess = [0] * SECTORS
        self.row_sums = [0] * BLOCK_COLUMNS
        self.written = []
        self.strengths_used = list(self.strengths)
        self.focus_used = self.focus

    def _write_block_row(self, block_row):
        levels = [block_level(total) for total in self.row_sums]
        for w in range(WORDS_PER_ROW):
            address = WORDS_PER_ROW * block_row + w
            self.banks[self.bank][address] = levels[2 * w] | (levels[2 * w + 1] << 16)
            self.written.append(address)
        self.row_sums = [0] * BLOCK_COLUMNS

    def _block_diff(self):
        current = self.banks[self.bank]
        previous = self.banks[self.bank ^ 1]
        total = 0
        for address in self.written:
            if previous[address] is None:
                return None
            for shift in (0, 16):
                lo = (current[address] >> shift) & 0xFFFF
                hi = (previous[address] >> shift) & 0xFFFF
                total += abs(lo - hi)
        return min(MAX32, total)

    def _finish_frame(self, complete):
        record = {
            "complete": complete,
            "lines": self.line,
            "frame_lines": self.frame_lines,
            "start_cycle": self.frame_start,
            "pixels": self.pixels,
            "prev_valid_before": self.prev_valid,
            "strengths_used": self.strengths_used,
            "focus_used": self.focus_used,
        }

        if complete:
            if self.line < BLOCK_SIZE * BLOCK_ROWS and self.line % BLOCK_SIZE:
                self._write_block_row(self.line // BLOCK_SIZE)
            block_diff = self._block_diff()
            if block_diff is None and self.prev_valid:
                raise ModelError("block difference reads statistics words not written since reset")
            new, cut = strength_update(self.strengths, self.excess, block_diff or 0,
                                       self.prev_valid, self.registers)
            record.update(excess=list(self.excess), block_diff=block_diff, cut=cut,
                          strengths_next=new,
                          frame_diff=block_diff if self.prev_valid else 0)
            self.strengths = new
            self.focus = self.registers["FOCUS"]
            self.prev_valid = True
            self.complete_count += 1
        else:
            record.update(excess=None, block_diff=None, cut=None,
                          strengths_next=list(self.strengths))
            self.prev_valid = False

        record["focus_next"] = self.focus
        self.frames.append(record)
        self.bank ^= 1
        self.in_frame = False

    def push(self, tdata, tuser, tlast, cycle=None):
        # cycle is the clk edge at which the pixel is admitted, needed where a frame starts
        # while a timed configuration reset is pending
        if tuser and self.in_frame:
            self._finish_frame(complete=False)
        if not self.in_frame:
            self._start_frame(cycle)

        out, sector, excess = pixel(tdata, self.strengths, self.focus, self.table)

        self.pixels += 1
        self.excess[sector] = min(MAX32, self.excess[sector] + excess)
        block_row = self.line // BLOCK_SIZE
        block_column = self.column // BLOCK_SIZE
        if block_row < BLOCK_ROWS and block_column < BLOCK_COLUMNS:
            self.row_sums[block_column] += tdata >> 24
        self.column += 1

        if tlast:
            self.column = 0
            self.line += 1
            if self.line % BLOCK_SIZE == 0 and self.line <= BLOCK_SIZE * BLOCK_ROWS:
                self._write_block_row(self.line // BLOCK_SIZE - 1)
            if self.line & MAX12 == self.frame_lines:
                self._finish_frame(complete=True)

        return out, tuser, tlast
