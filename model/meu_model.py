# Nzega-MEU reference model

LCORR = (
    7, 20, 31, 41, 50, 58, 65, 71, 76, 80, 83, 86, 87, 88, 88, 88,
    86, 84, 82, 79, 75, 71, 67, 61, 56, 50, 43, 36, 29, 21, 13, 4,
)

ECORR = (
    -5, -14, -23, -31, -39, -46, -53, -59, -65, -70, -74, -78, -82, -84, -86, -87,
    -88, -88, -87, -86, -84, -81, -77, -72, -67, -61, -54, -46, -38, -28, -17, -6,
)

ATAN = (
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860,
    10430, 5215, 2608, 1304, 652, 326, 163, 81,
)

RECIP = (
    65536, 21845, 13107, 9362, 7282, 5958, 5041, 4369,
    3855, 3449, 3121, 2849, 2621, 2427, 2260, 2114,
)

RSQ = (
    0, 524288, 104858, 37449, 17476, 9533, 5761, 3745,
    2570, 1840, 1362, 1036, 807, 640, 517, 423,
)

# Mask revision: 1 is release 1.2's masks
REVISION = 2

LK = 737
LN2 = -541
KDB = 3083
KRC = 1541

FLAG_ML = 0
FLAG_SNR_OK = 1
FLAG_PHASE_OK = 2
FLAG_REPLACED = 3
FLAG_LOW_POWER = 4
FLAG_M_SHORT = 5
FLAG_NO_ML = 6

ERR_GATE_SHORT = 0
ERR_GATE_LONG = 1
ERR_MARKER = 2
ERR_M_OVER = 3
ERR_G_OVER = 4
ERR_G_UNDER = 5


class ModelError(Exception):
    pass


# Integer arithmetic

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def sat16(value):
    return saturate(value, 16)


def clamp(value, low, high):
    return max(low, min(high, value))


def sign16(value):
    return wrap(value, 16)


def check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ModelError("%s does not fit %d signed bits: %d" % (what, bits, value))
    return value


# Arithmetic primitives

def log2(x):
    if x < 0 or x >= 1 << 40:
        raise ModelError("LOG2 operand out of range: %d" % x)
    if x == 0:
        return 0
    e = x.bit_length() - 1
    if e >= 10:
        f = (x >> (e - 10)) & 1023
    else:
        f = (x << (10 - e)) & 1023
    return 1024 * e + f + LCORR[f >> 5]


def exp2(y, b):
    i = y >> 10
    f = y & 1023
    m = 1024 + f + ECORR[f >> 5]
    h = i + b - 10
    if h >= 0:
        result = m << h
    else:
        result = m >> -h
    return min(result, 65535)


def vec(x, y):
    """Vectoring CORDIC; returns (magnitude scaled by K, angle in 2^-16 turn)."""
    check_range(x, 34, "VEC x")
    check_range(y, 34, "VEC y")
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 23
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        check_range(x, 36, "VEC register x")
        check_range(y, 36, "VEC register y")
        z &= 0xFFFFFF
    return x, ((z + 128) >> 8) & 0xFFFF


# Product terms and sums

def product_term(x, y):
    """Lag product x conj(y) of two (i, q) samples, as two 24-bit terms."""
    real = x[0] * y[0] + x[1] * y[1]
    imag = x[1] * y[0] - x[0] * y[1]
    return saturate((real + 256) >> 9, 24), saturate((imag + 256) >> 9, 24)


def gate_sums(column):
    """Sixteen final sums of one gate; column[p] is (hi, hq, vi, vq) of pulse p."""
    sums = [0] * 16
    for p, sample in enumerate(column):
        h = (sample[0], sample[1])
        v = (sample[2], sample[3])
        sums[0] += product_term(h, h)[0]
        sums[1] += product_term(v, v)[0]
        hv = product_term(h, v)
        sums[2] += hv[0]
        sums[3] += hv[1]
        for k in (1, 2, 3):
            if p < k:
                continue
            old = column[p - k]
            hk = product_term(h, (old[0], old[1]))
            vk = product_term(v, (old[2], old[3]))
            sums[2 + 2 * k] += hk[0]
            sums[3 + 2 * k] += hk[1]
            sums[8 + 2 * k] += vk[0]
            sums[9 + 2 * k] += vk[1]
    for s in sums:
        check_range(s, 32, "sum")
    return sums


def dwell_sums(pulses):
    """Final sums of every gate; pulses[p][g] is (hi, hq, vi, vq)."""
    gates = len(pulses[0])
    return [gate_sums([pulse[g] for pulse in pulses]) for g in range(gates)]


# Register set

RESET_CFG = {
    "noise_h": 0,
    "noise_v": 0,
    "snr_thr": 0x0400,
    "z_offset": 0,
    "zdr_offset": 0,
    "phidp_offset": 0,
    "vel_scale": 0x0640,
    "width_scale": 0x0400,
    "rho_thr": 0x6000,
    "filter_w": 5,
    "phi_thr": 0x0800,
    "range_offset": 0,
}


# Dwell constants

def dwell_const(m, cfg):
    """Per-dwell engine values, with the field names of meu_dconst_t."""
    mnh = m * cfg["noise_h"]
    return {
        "m": m,
        "lm0": log2(m) if m > 0 else 0,
        "lm1": log2(m - 1) if m > 1 else 0,
        "lm2": log2(m - 2) if m > 2 else 0,
        "lm3": log2(m - 3) if m > 3 else 0,
        "lws": log2(cfg["width_scale"]),
        "mnh": mnh,
        "mnv": m * cfg["noise_v"],
        "thr": cfg["snr_thr"] * mnh,
        "z_offset": cfg["z_offset"],
        "zdr_offset": cfg["zdr_offset"],
        "phidp_offset": cfg["phidp_offset"],
        "vel_scale": cfg["vel_scale"],
        "rho_thr": cfg["rho_thr"],
        "range_offset": cfg["range_offset"],
    }


# Moment engine

def engine_gate(sums, dconst, gate, revision=REVISION):
    """Results of one gate; the dict also carries the intermediate values."""
    s = sums
    m = dconst["m"]
    lm0 = dconst["lm0"]
    lm1 = dconst["lm1"]
    lm2 = dconst["lm2"]
    lm3 = dconst["lm3"]

    # noise correction and SNR test
    sh = check_range(s[0] - dconst["mnh"], 34, "SH")
    sv = check_range(s[1] - dconst["mnv"], 34, "SV")
    snr_ok = (sh << 8) >= dconst["thr"]
    ml = m >= 4 and not snr_ok
    shc = max(sh, 1)
    svc = max(sv, 1)
    low_power = sh <= 0 or sv <= 0
    sc = shc + svc

    # vectoring
    ahv, phv = vec(s[2], s[3])
    ah1 = vec(s[4], s[5])[0]
    av1 = vec(s[10], s[11])[0]
    ah2 = vec(s[6], s[7])[0]
    av2 = vec(s[12], s[13])[0]
    a1, p1 = vec(s[4] + s[10], s[5] + s[11])
    a3 = vec(s[8] + s[14], s[9] + s[15])[0]

    # logarithms
    lhv = log2(ahv) - LK
    l1 = log2(a1) - LK - lm1
    if ml:
        lh1 = log2(ah1) - LK - lm1
        lh2 = log2(ah2) - LK - lm2
        lv1 = log2(av1) - LK - lm1
        lv2 = log2(av2) - LK - lm2
        lsh = ((4 * lh1 - lh2) * 21845) >> 16
        lsv = ((4 * lv1 - lv2) * 21845) >> 16
        lr = l1 - (log2(a3) - LK - lm3)
    else:
        lsh = log2(shc) - lm0
        lsv = log2(svc) - lm0
        lr = log2(sc) - lm0 - l1

    # reflectivity and differential reflectivity
    z_offset = sign16(dconst["z_offset"])
    zdr_offset = sign16(dconst["zdr_offset"])
    rc = (log2(dconst["range_offset"] + gate) * KRC + 512) >> 10
    z = sat16(z_offset + ((lsh * KDB + 2048) >> 12) + rc)
    zdr = sat16(zdr_offset + (((lsh - lsv) * KDB + 2048) >> 12))

    # correlation coefficient
    rho = exp2(lhv - lm0 - ((lsh + lsv) >> 1), 15)

    # velocity
    angle = sign16(p1)
    velocity = (angle * dconst["vel_scale"] + 16384) >> 15
    if revision == 1:
        v = sat16(-velocity)
    else:
        v = clamp(velocity, -32767, 32767)

    # spectrum width
    if lr <= 0:
        sigma = 0
    else:
        d = 3072 if ml else 0
        sigma = exp2(dconst["lws"] + ((log2(lr) - 10240 + LN2 - d) >> 1), 0)

    # short dwells
    m_short = m == 1
    if m_short:
        v = 0
        sigma = 0
    no_ml = m < 4

    # phase and phase test
    phi = (phv - dconst["phidp_offset"]) & 0xFFFF
    if revision == 1:
        phase_ok = snr_ok and rho >= dconst["rho_thr"]
    else:
        phase_ok = snr_ok and not low_power and rho >= dconst["rho_thr"]

    flags = (
        (ml << FLAG_ML)
        | (snr_ok << FLAG_SNR_OK)
        | (phase_ok << FLAG_PHASE_OK)
        | (low_power << FLAG_LOW_POWER)
        | (m_short << FLAG_M_SHORT)
        | (no_ml << FLAG_NO_ML)
    )
    return {
        "gate": gate,
        "z": z,
        "zdr": zdr,
        "rho": rho,
        "v": v,
        "sigma": sigma,
        "flags": flags,
        "phi": phi,
        "phase_ok": phase_ok,
        "sh": sh,
        "sv": sv,
        "ahv": ahv,
        "phv": phv,
        "ah1": ah1,
        "av1": av1,
        "ah2": ah2,
        "av2": av2,
        "a1": a1,
        "p1": p1,
        "velocity": velocity,
        "a3": a3,
        "lhv": lhv,
        "lsh": lsh,
        "lsv": lsv,
        "lr": lr,
        "rc": rc,
    }


# Phase unit

def unfold_step(previous, phi):
    return wrap(previous + sign16(phi - previous), 24)


def phase_pass0(phis, phase_oks):
    """Buffer words written by pass 0 for one radial."""
    unfolded = 0
    words = []
    for phi, ok in zip(phis, phase_oks):
        candidate = unfold_step(unfolded, phi)
        if ok:
            unfolded = candidate
        words.append(unfolded & 0xFFFF)
    return words


def phase_rebuild(words):
    unfolded = 0
    values = []
    for word in words:
        unfolded = unfold_step(unfolded, word)
        values.append(unfolded)
    return values


def window_sums(values, w):
    last = len(values) - 1
    sums = []
    moments = []
    for g in range(len(values)):
        total = 0
        moment = 0
        for j in range(-w, w + 1):
            value = values[min(max(g + j, 0), last)]
            total += value
            moment += j * value
        sums.append(total)
        moments.append(moment)
    return sums, moments


def phase_pass1(words, phase_oks, w, phi_thr):
    """Filter one radial; returns per-gate (PHIDP, KDP, REPLACED) and the steps."""
    x = phase_rebuild(words)
    totals = window_sums(x, w)[0]
    mean = [(total * RECIP[w] + 32768) >> 16 for total in totals]
    y = []
    replaced = []
    for g in range(len(x)):
        if phase_oks[g] and abs(x[g] - mean[g]) <= phi_thr:
            y.append(x[g])
            replaced.append(False)
        else:
            y.append(mean[g])
            replaced.append(True)
    totals, moments = window_sums(y, w)
    phif = [(total * RECIP[w] + 32768) >> 16 for total in totals]
    kdp = [sat16((moment * RSQ[w] + 32768) >> 16) for moment in moments]
    phidp = [sat16((value + 8) >> 4) for value in phif]
    return {
        "x": x,
        "mean": mean,
        "y": y,
        "phif": phif,
        "phidp": phidp,
        "kdp": kdp,
        "replaced": replaced,
    }


# Packed unit interfaces

DCONST_LAYOUT = (
    ("m", 9), ("lm0", 16), ("lm1", 16), ("lm2", 16), ("lm3", 16), ("lws", 16),
    ("mnh", 33), ("mnv", 33), ("thr", 49), ("z_offset", 16), ("zdr_offset", 16),
    ("phidp_offset", 16), ("vel_scale", 16), ("rho_thr", 16), ("range_offset", 16),
)

RESULT_LAYOUT = (
    ("gate", 9), ("tag", 1), ("last", 1), ("z", 16), ("zdr", 16), ("rho", 16),
    ("v", 16), ("sigma", 16), ("flags", 7), ("phi", 16),
)


def pack_fields(values, layout):
    """Packed struct value, first field in the most significant bits."""
    word = 0
    for name, width in layout:
        word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
    return word


def pack_dconst(dconst):
    return pack_fields(dconst, DCONST_LAYOUT)


def pack_result(result, tag=0, last=False):
    values = dict(result)
    values["tag"] = tag
    values["last"] = int(last)
    return pack_fields(values, RESULT_LAYOUT)


def pack_sums(sums):
    """fin_sums as one 512-bit value, sum s in bits 32s+31:32s."""
    word = 0
    for s, value in enumerate(sums):
        word |= (value & 0xFFFFFFFF) << (32 * s)
    return word


# Records

def pack_record(result, phidp, kdp, replaced):
    flags = result["flags"] | (replaced << FLAG_REPLACED)
    word = result["z"] & 0xFFFF
    word |= (result["zdr"] & 0xFFFF) << 16
    word |= (result["rho"] & 0xFFFF) << 32
    word |= (result["v"] & 0xFFFF) << 48
    word |= (result["sigma"] & 0xFFFF) << 64
    word |= (phidp & 0xFFFF) << 80
    word |= (kdp & 0xFFFF) << 96
    word |= (flags & 0x7F) << 112
    word |= (result["gate"] & 0x1FF) << 119
    return word


def unpack_record(word):
    return {
        "z": sign16(word),
        "zdr": sign16(word >> 16),
        "rho": (word >> 32) & 0xFFFF,
        "v": sign16(word >> 48),
        "sigma": (word >> 64) & 0xFFFF,
        "phidp": sign16(word >> 80),
        "kdp": sign16(word >> 96),
        "flags": (word >> 112) & 0x7F,
        "gate": (word >> 119) & 0x1FF,
    }


def dwell_records(pulses, cfg, revision=REVISION):
    """Records of one complete dwell, as (record, last) pairs in gate order."""
    return dwell_detail(pulses, cfg, revision)["records"]


def dwell_detail(pulses, cfg, revision=REVISION):
    """Records of one complete dwell with the sums, engine results and phase steps."""
    m = len(pulses)
    dconst = dwell_const(m, cfg)
    sums = dwell_sums(pulses)
    results = [engine_gate(gate_sum, dconst, g, revision) for g, gate_sum in enumerate(sums)]
    phase_oks = [r["phase_ok"] for r in results]
    words = phase_pass0([r["phi"] for r in results], phase_oks)
    phase = phase_pass1(words, phase_oks, cfg["filter_w"], cfg["phi_thr"])
    records = []
    last = len(results) - 1
    for g, result in enumerate(results):
        word = pack_record(result, phase["phidp"][g], phase["kdp"][g], phase["replaced"][g])
        records.append((word, g == last))
    return {
        "m": m,
        "gates": len(results),
        "cfg": dict(cfg),
        "dconst": dconst,
        "sums": sums,
        "results": results,
        "words": words,
        "phase": phase,
        "records": records,
    }


# Register map

def id_value(revision=REVISION):
    """ID with the mask revision as an ASCII digit in the low byte."""
    return 0x4D455500 | (0x30 + revision)


ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_ERRORS = 0x00C
ADDR_DWELLS = 0x010

CFG_REGISTERS = (
    (0x020, "noise_h", 24),
    (0x024, "noise_v", 24),
    (0x028, "snr_thr", 16),
    (0x02C, "z_offset", 16),
    (0x030, "zdr_offset", 16),
    (0x034, "phidp_offset", 16),
    (0x038, "vel_scale", 16),
    (0x03C, "width_scale", 16),
    (0x040, "rho_thr", 16),
    (0x044, "filter_w", 4),
    (0x048, "phi_thr", 16),
    (0x04C, "range_offset", 16),
)

CFG_BY_ADDR = {addr: (name, width) for addr, name, width in CFG_REGISTERS}
CFG_ADDR = {name: addr for addr, name, width in CFG_REGISTERS}


# Sample input

class SampleInput:
    """Marker checks, error repair and dwell assembly, one accepted sample at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.dropping = False
        self.capped = False
        self.current = None
        self.pulses = []
        self.gates = None
        self.is_last = False
        self.cfg = None
        self.starts = 0

    def accept(self, sample, first, last_gate, last_pulse, cfg):
        """Returns (error bits, completed dwells, fill cycles)."""
        self.errors = 0
        self.done = []
        self.fill = 0
        # A first pulse that reached 512 gates without smp_last_gate is over
        # G only if a further sample that does not start a pulse follows.
        if self.capped:
            self.capped = False
            if first:
                self.errors |= 1 << ERR_MARKER
            else:
                self.errors |= 1 << ERR_G_OVER
                self.dropping = True
        if self.dropping and not first:
            return self.errors, self.done, self.fill
        self.dropping = False

        if self.current is None:
            if not first:
                self.errors |= 1 << ERR_MARKER
                self.dropping = True
                return self.errors, self.done, self.fill
            self.start_pulse(last_pulse, cfg)
        elif first:
            self.errors |= 1 << ERR_MARKER
            if self.gates is None:
                self.fill_to(max(len(self.current), 16))
                self.gates = len(self.current)
            else:
                self.fill_to(self.gates)
            self.end_pulse()
            self.start_pulse(last_pulse, cfg)

        self.current.append(sample)
        count = len(self.current)
        if self.gates is None:
            if last_gate:
                if count < 16:
                    self.errors |= 1 << ERR_G_UNDER
                    self.fill_to(16)
                self.gates = len(self.current)
                self.end_pulse()
            elif count == 512:
                self.gates = 512
                self.end_pulse()
                self.capped = True
        elif last_gate and count < self.gates:
            self.errors |= 1 << ERR_GATE_SHORT
            self.fill_to(self.gates)
            self.end_pulse()
        elif count == self.gates:
            if not last_gate:
                self.errors |= 1 << ERR_GATE_LONG
                self.dropping = True
            self.end_pulse()
        return self.errors, self.done, self.fill

    def start_pulse(self, last_pulse, cfg):
        if not self.pulses:
            self.cfg = dict(cfg)
            self.gates = None
            self.starts += 1
        self.is_last = bool(last_pulse)
        if not self.is_last and len(self.pulses) == 255:
            self.errors |= 1 << ERR_M_OVER
            self.is_last = True
        self.current = []

    def fill_to(self, gates):
        while len(self.current) < gates:
            self.current.append((0, 0, 0, 0))
            self.fill += 1

    def end_pulse(self):
        self.pulses.append(self.current)
        self.current = None
        if self.is_last:
            self.done.append((self.pulses, self.cfg))
            self.pulses = []
            self.gates = None
            self.is_last = False


# Whole block at its ports

MARKER_BIT = 131
LAST_BIT = 128


class Block:
    """Port-level model: register file, configuration transfer, sample input and records.

    STATUS, ERRORS and DWELLS are predicted only where they are certain: after
    settled() marks that the status transfer has had time to report, with no
    error event lost to a reset, and for DWELLS while every value that the
    register can hold is the same. After a reset that holds once a dwell has
    completed, its records have been waited for and the status has settled.
    Other reads raise ModelError.
    """

    def __init__(self, revision=REVISION):
        self.revision = revision
        self.regs = dict(RESET_CFG)
        self.applied = dict(RESET_CFG)
        self.pending = dict(RESET_CFG)
        self.input = SampleInput()
        self.errors = 0
        self.dwells = 0
        self.expected = []
        self.completed = []
        self.results = []
        self.status_settled = True
        self.events_since_settle = 0
        self.errors_known = True
        self.dwells_register = {0}
        self.dwell_reported = False
        self.records_owed = False
        self.transfer_open = False

    # register file

    def read(self, addr):
        """Returns (data, error response)."""
        if addr & 3:
            return 0, True
        if addr == ADDR_ID:
            return id_value(self.revision), False
        if addr == ADDR_CTRL:
            # the testbench reads CTRL again until APPLY is 0, so the transfer has ended
            self.transfer_open = False
            return 0, False
        if addr == ADDR_STATUS:
            self.require_settled("STATUS")
            return 1, False
        if addr == ADDR_ERRORS:
            self.require_settled("ERRORS")
            if not self.errors_known:
                raise ModelError("ERRORS read while an event may have been lost to a reset")
            return self.errors, False
        if addr == ADDR_DWELLS:
            self.require_settled("DWELLS")
            if self.records_owed or len(self.dwells_register) != 1:
                raise ModelError("DWELLS read before a reported count is certain")
            return min(self.dwells_register), False
        if addr in CFG_BY_ADDR:
            return self.regs[CFG_BY_ADDR[addr][0]], False
        return 0, True

    def write(self, addr, data):
        """Returns True for an ERROR response."""
        if addr & 3:
            return True
        if addr in (ADDR_ID, ADDR_STATUS, ADDR_DWELLS):
            return True
        if addr == ADDR_CTRL:
            if data & 1:
                raise ModelError("APPLY through a plain write; use apply()")
            return False
        if addr == ADDR_ERRORS:
            self.errors &= ~data & 0x3F
            if self.status_settled and data & 0x3F == 0x3F:
                self.errors_known = True
            return False
        if addr in CFG_BY_ADDR:
            name, width = CFG_BY_ADDR[addr]
            self.regs[name] = data & ((1 << width) - 1)
            return False
        return True

    def require_settled(self, name):
        if not self.status_settled:
            raise ModelError("%s read before the status transfer settled" % name)

    def apply(self):
        self.applied = dict(self.regs)
        self.pending = dict(self.applied)
        self.transfer_open = False

    def apply_start(self):
        """APPLY written without waiting for the transfer.

        The dwells that started before the write keep their set, and no dwell
        may start until a read of CTRL has seen the transfer end, since the
        set that such a dwell takes would depend on timing.
        """
        self.applied = dict(self.regs)
        self.pending = dict(self.applied)
        self.transfer_open = True

    def settled(self):
        self.status_settled = True
        self.events_since_settle = 0
        if self.dwell_reported and not self.records_owed:
            self.dwells_register = {self.dwells}

    # samples and records

    def sample(self, sample, first=False, last_gate=False, last_pulse=False):
        """Accept one sample; returns the fill cycles that it caused."""
        starts = self.input.starts
        errors, done, fill = self.input.accept(sample, first, last_gate, last_pulse, self.pending)
        if self.transfer_open and self.input.starts != starts:
            raise ModelError("a dwell starts while an APPLY transfer may still run")
        self.errors |= errors
        self.events_since_settle |= errors
        self.status_settled = False
        for pulses, cfg in done:
            self.finish_dwell(pulses, cfg)
        return fill

    def finish_dwell(self, pulses, cfg):
        results = dwell_detail(pulses, cfg, self.revision)
        for word, last in results["records"]:
            self.expected.append(word | (last << LAST_BIT))
        self.results.append(results)
        self.completed.append((len(pulses), len(pulses[0]), dict(cfg)))
        self.dwells += 1
        self.records_owed = True
        self.dwell_reported = True
        self.dwells_register.add(self.dwells)

    def wait_records(self):
        self.records_owed = False
        self.status_settled = False

    def lose_unsettled_events(self):
        if self.events_since_settle:
            self.errors_known = False

    def core_reset(self):
        self.lose_unsettled_events()
        self.input.reset()
        self.pending = dict(self.applied)
        self.dwells = 0
        self.dwells_register.add(0)
        self.dwell_reported = False
        self.records_owed = False
        self.status_settled = False
        self.transfer_open = False
        self.expected.append((1 << MARKER_BIT) | 4)

    def fabric_reset(self):
        self.lose_unsettled_events()
        self.regs = dict(RESET_CFG)
        self.applied = dict(RESET_CFG)
        self.pending = dict(RESET_CFG)
        self.errors = 0
        self.dwells_register = {0, self.dwells}
        self.dwell_reported = False
        self.status_settled = False
        self.transfer_open = False
        self.expected.append((1 << MARKER_BIT) | 5)
