import argparse
import sys
import zlib
from dataclasses import dataclass
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import jtl_model

ROOT = Path(__file__).resolve().parents[1]
CASES_DIR = ROOT / "tests" / "cases"
REGISTER_ORDER = ("MODE_FRAME", "MODE_MULTIFRAME", "MODE_TAIL", "MODE_LANES", "MODE_ADVANCE", "MODE_WINDOW")


@dataclass(frozen=True)
class Case:
    name: str
    L: int
    M: int
    S: int
    NP: int
    K: int = None  # smallest legal K when not given
    RBD: int = 6
    lane_map: tuple = None
    multiframes: int = 3

    @property
    def mode(self):
        return jtl_model.make_mode(self.L, self.M, self.S, self.NP, self.K, self.lane_map, self.RBD)

    @property
    def seed(self):
        return zlib.crc32(self.name.encode())

    def samples(self):
        return jtl_model.random_samples(self.mode, self.seed, self.multiframes)


CASES = (
    Case("l8_m8_np16", 8, 8, 1, 16, K=24, multiframes=8),
    Case("l8_m16_np12", 8, 16, 1, 12, K=12),
    Case("l4_m8_np16", 4, 8, 1, 16, K=24),
    Case("l1_m2_np16", 1, 2, 1, 16, K=24),
    Case("l1_m1_np12", 1, 1, 2, 12, RBD=4),
    Case("f16_adv3", 8, 16, 4, 16),
    Case("tail_l8_np12", 8, 8, 1, 12, K=24),
    Case("tail_l2_n3", 2, 6, 1, 12, RBD=4),
    Case("l2_k24", 2, 8, 1, 16, K=24),
    Case("l2_k18", 2, 8, 1, 16, K=18),
    Case("map_l4", 4, 8, 1, 16, K=24, lane_map=(7, 2, 5, 0)),
    Case("l1_f16_k30", 1, 8, 1, 16, K=30, RBD=100),
    Case("l1_f2_k24", 1, 1, 1, 16, K=24, RBD=8),
    Case("l8_m8_s2_np12", 8, 8, 2, 12, K=12, RBD=4),
    Case("l1_f36_k28", 1, 2, 9, 16, K=28),
)

MODE_CHANGES = (
    ("l2_k24", "l2_k18"),
    ("l8_m8_np16", "l8_m16_np12"),
    ("l1_f16_k30", "l1_f2_k24"),
    ("l8_m8_np16", "l8_m8_s2_np12"),
)


def case(name):
    for entry in CASES:
        if entry.name == name:
            return entry
    raise KeyError(f"no case {name}")


def hex_lines(values, bits):
    return "".join(f"{value:0{bits // 4}x}\n" for value in values)


def case_files(entry):
    mode = entry.mode
    samples = entry.samples()
    jtl_model.check_mode(mode, samples)

    registers = jtl_model.register_values(mode)
    mode_values = [registers[name] for name in REGISTER_ORDER]
    mode_values += [mode.W, mode.rows_per_multiframe, mode.lead, entry.multiframes]

    lane_values = []
    row_values = []
    for frame_samples in samples:
        lane_words = jtl_model.pack_multiframe(mode, frame_samples)
        for word in range(mode.W):
            value = 0
            for lane, physical in enumerate(mode.lane_map):
                value |= lane_words[lane][word] << 32 * physical
            lane_values.append(value)
        row_values += jtl_model.expected_rows(mode, frame_samples)

    return {
        "mode.hex": hex_lines(mode_values, 32),
        "lanes.hex": hex_lines(lane_values, 32 * jtl_model.LANES),
        "rows.hex": hex_lines(row_values, jtl_model.SLOT_BITS * jtl_model.SLOTS),
    }


def index_line(entry):
    mode = entry.mode
    fmt = mode.format
    fields = [
        entry.name,
        f"L={fmt.L}", f"M={fmt.M}", f"S={fmt.S}", f"NP={fmt.NP}", f"F={fmt.F}", f"K={mode.K}",
        f"n={fmt.n}", f"RBD={mode.RBD}", f"W={mode.W}", f"rows={mode.rows_per_multiframe}",
        f"lead={mode.lead}",
        "map=" + ",".join(str(physical) for physical in mode.lane_map),
        "advance=" + ",".join(str(advance) for advance in mode.advance),
        f"multiframes={entry.multiframes}",
        f"seed={entry.seed:08x}",
    ]
    return " ".join(fields) + "\n"


def generate(out_dir=CASES_DIR):
    out_dir = Path(out_dir)
    written = []
    for entry in CASES:
        folder = out_dir / entry.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in case_files(entry).items():
            (folder / name).write_text(text)
            written.append(folder / name)
    (out_dir / "index.txt").write_text("".join(index_line(entry) for entry in CASES))
    written.append(out_dir / "index.txt")
    return written


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the named test cases.")
    parser.add_argument("--out", default=str(CASES_DIR), help="output folder")
    arguments = parser.parse_args(argv)
    for path in generate(arguments.out):
        print(path)


if __name__ == "__main__":
    main()
