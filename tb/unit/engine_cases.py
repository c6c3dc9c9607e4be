#!/usr/bin/env python3
"""Engine unit cases from the reference model.

Writes the command words that meu_engine_tb reads, one 1024-bit
hexadecimal word per line:

  bits 1023:1020  command: 1 load dwell constants, 2 gate, 3 wait until
                  the tag is idle, 15 end
  bits 1019:1012  cycles from this command to the next (at least 4 after a gate)
  bit  1011       dwell tag
  bits 1010:1002  M (load) or gate index (gate)
  bit  1001       last gate of the dwell
  bits 195:0      register set (load), as meu_cfg_t
  bits 511:0      the 16 final sums (gate), sum s in bits 32s+31:32s
  bits 625:512    expected result (gate), as meu_result_t

Usage: engine_cases.py SEED DWELLS OUTPUT
"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import meu_model as model  # noqa: E402

CFG_FIELDS = (
    ("noise_h", 24), ("noise_v", 24), ("snr_thr", 16), ("z_offset", 16),
    ("zdr_offset", 16), ("phidp_offset", 16), ("vel_scale", 16),
    ("width_scale", 16), ("rho_thr", 16), ("filter_w", 4), ("phi_thr", 16),
    ("range_offset", 16),
)

RESULT_FIELDS = (
    ("gate", 9), ("tag", 1), ("last", 1), ("z", 16), ("zdr", 16), ("rho", 16),
    ("v", 16), ("sigma", 16), ("flags", 7), ("phi", 16),
)

LOAD = 1
GATE = 2
WAIT_IDLE = 3
END = 15


def pack(fields, values):
    word = 0
    for name, bits in fields:
        word = (word << bits) | (values[name] & ((1 << bits) - 1))
    return word


def random_unsigned(bits):
    length = random.randint(0, bits)
    return random.randint(0, (1 << length) - 1) if length else 0


def random_signed(bits):
    length = random.randint(1, bits)
    return random.randint(-(1 << (length - 1)), (1 << (length - 1)) - 1)


def random_cfg():
    cfg = dict(model.RESET_CFG)
    cfg["noise_h"] = random_unsigned(24)
    cfg["noise_v"] = random_unsigned(24)
    cfg["snr_thr"] = random.choice([0, 0x100, 0x400, random_unsigned(16)])
    cfg["z_offset"] = random_unsigned(16)
    cfg["zdr_offset"] = random_unsigned(16)
    cfg["phidp_offset"] = random_unsigned(16)
    cfg["vel_scale"] = random.choice([0x640, 0xFFFF, random_unsigned(16)])
    cfg["width_scale"] = random.choice([0x400, 0, 1, 0xFFFF, random_unsigned(16)])
    cfg["rho_thr"] = random_unsigned(16)
    cfg["range_offset"] = random.choice([0, 0xFFFF, random_unsigned(16)])
    if random.random() < 0.3:
        cfg["noise_h"] = random_unsigned(16)
        cfg["noise_v"] = random_unsigned(16)
    return cfg


def weather_sums(pulses):
    """Sums of a gate with a correlated echo, a mean velocity and some spread."""
    power = random.uniform(1, 12000)
    rho = random.uniform(0, 1)
    velocity = random.uniform(-math.pi, math.pi)
    spread = random.uniform(0, 1.5)
    offset = random.uniform(0, 2 * math.pi)
    phase = complex(math.cos(offset), math.sin(offset))
    column = []
    for p in range(pulses):
        common = complex(random.gauss(0, 1), random.gauss(0, 1)) * power
        common *= complex(math.cos(velocity * p), math.sin(velocity * p))
        common *= 1 + spread * random.gauss(0, 0.3)
        other = complex(random.gauss(0, 1), random.gauss(0, 1)) * power
        h = common
        v = (rho * common + math.sqrt(1 - rho * rho) * other) * phase
        column.append(tuple(max(-32768, min(32767, int(x))) for x in (h.real, h.imag, v.real, v.imag)))
    return model.gate_sums(column)


def gate_sums(pulses, dconst):
    kind = random.random()
    if kind < 0.35 and pulses <= 64:
        return weather_sums(pulses)
    if kind < 0.5:
        return [random.choice([0, -1, 1, -(1 << 31), (1 << 31) - 1, 1 << 30]) for _ in range(16)]
    sums = [random_signed(32) for _ in range(16)]
    # put the powers near the noise so that both paths are taken
    if random.random() < 0.5:
        for s, noise in ((0, dconst["mnh"]), (1, dconst["mnv"])):
            value = noise + random.randint(-1000, 100000)
            sums[s] = max(-(1 << 31), min((1 << 31) - 1, value))
    return sums


def command(kind, gap, tag=0, number=0, last=0, low=0):
    word = (kind << 1020) | (gap << 1012) | (tag << 1011) | (number << 1002) | (last << 1001) | low
    return "%0256x" % word


def main():
    seed = int(sys.argv[1])
    dwells = int(sys.argv[2])
    output = sys.argv[3]
    random.seed(seed)

    lines = []
    gates = 0
    multi_lag = 0
    for dwell in range(dwells):
        tag = dwell & 1
        pulses = random.choice([1, 2, 3, 4, 5, 8, 16, 64, 255, 256, random.randint(1, 256)])
        cfg = random_cfg()
        dconst = model.dwell_const(pulses, cfg)

        # load the tag's slot once its last gate has left
        lines.append(command(WAIT_IDLE, 0, tag))
        lines.append(command(LOAD, random.randint(5, 8), tag, pulses, 0, pack(CFG_FIELDS, cfg)))

        count = random.randint(1, 24)
        for index in range(count):
            gate = random.randint(0, 511) if random.random() < 0.5 else index
            sums = gate_sums(pulses, dconst)
            result = model.engine_gate(sums, dconst, gate)
            result["tag"] = tag
            result["last"] = int(index == count - 1)
            multi_lag += (result["flags"] >> model.FLAG_ML) & 1
            sum_word = 0
            for value in reversed(sums):
                sum_word = (sum_word << 32) | (value & 0xFFFFFFFF)
            low = sum_word | (pack(RESULT_FIELDS, result) << 512)
            gap = random.choice([4, 4, 4, 5, 6, 7, random.randint(4, 40)])
            lines.append(command(GATE, gap, tag, gate, result["last"], low))
            gates += 1

    lines.append(command(END, 0))
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d dwells, %d gates, %d on the multi-lag path" % (output, dwells, gates, multi_lag))


if __name__ == "__main__":
    main()
