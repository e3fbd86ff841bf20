import argparse
import re
import sys
import textwrap
from fractions import Fraction
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import jtl_model

ROOT = Path(__file__).resolve().parents[1]
DOC_PATH = ROOT / "doc" / "integration.rst"
MAKEFILE_PATH = ROOT / "Makefile"
BEGIN = ".. mode table begins"
END = ".. mode table ends"

# Two quad ADCs: eight real converters, or sixteen with I and Q both carried
CONVERTERS = (8, 16)
LANE_COUNTS = (1, 2, 4, 8)
SAMPLES_PER_FRAME = (1, 2, 4)
SAMPLE_BITS = (12, 16)
DCLK_MHZ = 80


def unpack_sources(makefile=MAKEFILE_PATH):
    match = re.search(r"^UNPACK_SOURCES\s*\??=\s*(\d+)\s*$", Path(makefile).read_text(), re.MULTILINE)
    if not match:
        raise SystemExit(f"{makefile}: no UNPACK_SOURCES setting")
    return int(match.group(1))


def k_text(values):
    if len(values) > 2:
        step = values[1] - values[0]
        if all(b - a == step for a, b in zip(values, values[1:])):
            return f"{values[0]} to {values[-1]} by {step}"
    return ", ".join(str(value) for value in values)


def verdict(M, L, S, NP, covered, sources):
    """Cells of one row (F, rate, duty, K, result) and the reason of a refusal, None when accepted."""
    try:
        fmt = jtl_model.frame_format(L, M, S, NP)
    except jtl_model.ModeError as error:
        return ("", "", "", "", "refused: " + str(error).split(": ", 1)[1]), "the frame format"

    rate = Fraction(4 * DCLK_MHZ * S, fmt.F)
    rate_text = str(rate) if rate.denominator == 1 else f"{float(rate):.1f}"
    duty = Fraction(M * S, 6 * fmt.F)
    format_cells = (str(fmt.F), rate_text, str(duty))
    k_values = fmt.k_values()
    if not k_values:
        return format_cells + ("", "refused: no legal K"), "no legal K"

    legal = [K for K in k_values if jtl_model.staging(L, fmt.F, K).legal]
    if not legal:
        reason = jtl_model.staging(L, fmt.F, k_values[0]).refusal.split("; ")[0]
        return format_cells + ("", f"refused by the staging rule: {reason}"), "the staging rule"

    reached = [K for K in legal if jtl_model.Mode(fmt, K, tuple(range(L))) in covered]
    missed = [K for K in legal if K not in reached]
    if not reached:
        result = f"refused: every K needs more than {sources} unpack candidates"
        return format_cells + ("", result), "the unpack candidates"
    result = "accepted, " + ("tail packing" if fmt.n else "exact packing")
    if missed:
        result += f"; K {k_text(missed)} needs more than {sources} unpack candidates"
    return format_cells + (k_text(reached), result), None


def rows(sources):
    covered = set(jtl_model.candidate_table().coverage(sources))
    table = {}
    for M in CONVERTERS:
        for L in LANE_COUNTS:
            for S in SAMPLES_PER_FRAME:
                for NP in SAMPLE_BITS:
                    table[(M, L, S, NP)] = verdict(M, L, S, NP, covered, sources)
    return table


def summary_text(table, sources):
    reasons = {}
    for cells, reason in table.values():
        if reason:
            reasons[reason] = reasons.get(reason, 0) + 1
    refused = sum(reasons.values())
    text = f"Of the {len(table)} combinations, {len(table) - refused} are accepted at ``UNPACK_SOURCES`` = {sources}"
    if not refused:
        return text + " and none is refused."
    if len(reasons) == 1:
        return text + f" and {refused} are refused, all by {next(iter(reasons))}."
    by_reason = ", ".join(f"{count} by {reason}" for reason, count in sorted(reasons.items()))
    return text + f" and {refused} are refused ({by_reason})."


def simple_table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in body:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def table_text(sources):
    table = rows(sources)
    header = ["L", "S", "N'", "F", "MS/s", "Duty", "K", "Result"]
    lines = [BEGIN, "", textwrap.fill(summary_text(table, sources), 100), ""]
    for M in CONVERTERS:
        body = [[str(L), str(S), str(NP)] + list(cells)
                for (m, L, S, NP), (cells, reason) in table.items() if m == M]
        lines += [f"M = {M}:", ""] + simple_table(header, body) + [""]
    lines.append(END)
    return "\n".join(lines)


def replaced(document, table):
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.DOTALL)
    if len(pattern.findall(document)) != 1:
        raise SystemExit(f"the document needs exactly one '{BEGIN}' ... '{END}' section")
    return pattern.sub(lambda _: table, document)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the mode table of the integration notes.")
    parser.add_argument("--doc", default=str(DOC_PATH), help="document holding the table")
    parser.add_argument("--makefile", default=str(MAKEFILE_PATH), help="Makefile that sets UNPACK_SOURCES")
    parser.add_argument("--check", action="store_true", help="fail if the document's table is not current")
    arguments = parser.parse_args(argv)

    path = Path(arguments.doc)
    document = path.read_text()
    fresh = replaced(document, table_text(unpack_sources(arguments.makefile)))
    if arguments.check:
        if fresh != document:
            raise SystemExit(f"{path}: mode table is not current, run python3 model/gen_mode_table.py")
        print(f"{path}: mode table is current")
        return
    path.write_text(fresh)
    print(path)


if __name__ == "__main__":
    main()
