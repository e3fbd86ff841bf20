import argparse
import pathlib
import re
import sys


def check_run(path, cycles):
    log = pathlib.Path(path)
    if not log.is_file():
        return f"{log.name}: no log"
    text = log.read_text(errors="replace")
    figures = [int(value) for value in re.findall(r"^FIGURE cycles (-?\d+)\s*$", text, re.MULTILINE)]
    passed = re.search(r"^BENCH PASS\s*$", text, re.MULTILINE) is not None
    failed = re.search(r"^BENCH FAIL\s*$", text, re.MULTILINE) is not None
    rows = re.search(r"^\w+: (\d+) rows checked", text, re.MULTILINE)
    summary = f"{log.stem}: latency {', '.join(map(str, figures)) or 'not printed'}, " \
              f"{rows.group(1) if rows else 'no'} rows checked, {'BENCH PASS' if passed else 'no BENCH PASS'}"
    if failed or not passed or not figures or any(figure != cycles for figure in figures):
        return summary + f" (ERROR, {cycles} cycles required)"
    print(summary)
    return None


def main():
    parser = argparse.ArgumentParser(description="Check the bench's latency runs on a netlist.")
    parser.add_argument("--cycles", type=int, required=True, help="required latency count")
    parser.add_argument("--netlist", required=True, help="netlist that the runs simulated")
    parser.add_argument("logs", nargs="+", help="one log for each run")
    args = parser.parse_args()

    errors = [error for error in (check_run(path, args.cycles) for path in args.logs) if error]
    for error in errors:
        print(error)
    if errors:
        print(f"LATENCY FAIL {args.netlist}")
        sys.exit(1)
    print(f"LATENCY PASS {args.netlist}: {len(args.logs)} runs at {args.cycles} cycles")


if __name__ == "__main__":
    main()
