import argparse
import pathlib
import re
import sys

TIMEOUT_EXIT = 124


def read_status(log):
    status = log.with_suffix(".exit")
    if not status.is_file():
        return None, None, f"no exit status ({status.name})"
    match = re.fullmatch(r"exit (\d+) seconds (\d+)\s*", status.read_text())
    if not match:
        return None, None, f"unparsed exit status in {status.name}"
    return int(match.group(1)), int(match.group(2)), None


def check_run(log, cycles, no_traffic):
    run = log.stem
    if not log.is_file():
        print(f"{run:<14} ERROR no log ({log})")
        return run, [], 0, ["no log"]
    text = log.read_text(errors="replace")
    errors = []

    # Latency figures
    figures = []
    for line in re.findall(r"^FIGURE cycles\b.*$", text, re.MULTILINE):
        match = re.fullmatch(r"FIGURE cycles (-?\d+)\s*", line)
        if match:
            figures.append(int(match.group(1)))
        else:
            errors.append(f"unparsed line '{line.strip()}'")

    rows_line = re.findall(r"^(\w+): (\d+) rows checked", text, re.MULTILINE)
    rows = int(rows_line[-1][1]) if rows_line else 0
    if not rows_line:
        errors.append("no rows line")
    elif rows_line[-1][0] != run:
        errors.append(f"log of run {rows_line[-1][0]}")

    if run in no_traffic:
        if figures or rows:
            errors.append(f"listed without traffic but {rows} rows and figures {figures or 'none'}")
    elif not figures:
        errors.append("no latency figure")
    elif any(figure != cycles for figure in figures):
        errors.append(f"latency {', '.join(map(str, figures))}, {cycles} required")

    # Verdict and exit
    verdicts = re.findall(r"^BENCH (PASS|FAIL)\s*$", text, re.MULTILINE)
    if verdicts != ["PASS"]:
        errors.append(f"verdict {' '.join(verdicts) if verdicts else 'missing'}, BENCH PASS required")
    code, seconds, status_error = read_status(log)
    if status_error:
        errors.append(status_error)
    elif code == TIMEOUT_EXIT:
        errors.append(f"time-out after {seconds} s")
    elif code != 0:
        errors.append(f"exit {code}")

    if run in no_traffic:
        result = f"no traffic ({no_traffic[run]})"
    else:
        result = f"latency {', '.join(map(str, figures)) or 'none'}"
    time = f"{seconds} s" if seconds is not None else "no time"
    print(f"{run:<14} {result}, {rows} rows, {time}, {'ERROR ' + '; '.join(errors) if errors else 'pass'}")
    return run, figures, rows, errors


def main():
    parser = argparse.ArgumentParser(description="Check that every bench run on a netlist reads the same latency.")
    parser.add_argument("--cycles", type=int, required=True, help="required latency count")
    parser.add_argument("--netlist", required=True, help="netlist that the runs simulated")
    parser.add_argument("--no-traffic", action="append", default=[], metavar="RUN=REASON",
                        help="a run without lane traffic, which prints no latency figure")
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="one log for each run")
    args = parser.parse_args()

    no_traffic = {}
    for item in args.no_traffic:
        run, _, reason = item.partition("=")
        if not reason:
            parser.error(f"--no-traffic {item}: a reason is required")
        no_traffic[run] = reason

    results = [check_run(log, args.cycles, no_traffic) for log in args.logs]
    failed = [run for run, _, _, errors in results if errors]
    unknown = sorted(set(no_traffic) - {log.stem for log in args.logs})
    if unknown:
        print(f"listed without traffic but not run: {', '.join(unknown)}")

    # Summary
    counts = sorted({figure for _, figures, _, _ in results for figure in figures})
    rows = sum(rows for _, _, rows, _ in results)
    quiet = len([log for log in args.logs if log.stem in no_traffic])
    print(f"runs {len(results)}, with traffic {len(results) - quiet}, rows {rows}, "
          f"latency {', '.join(map(str, counts)) or 'none'} cycles, required {args.cycles}")
    if failed or unknown:
        print(f"LATENCY FAIL {args.netlist}: {len(failed)} of {len(results)} runs failed"
              + (f" ({', '.join(failed)})" if failed else ""))
        sys.exit(1)
    print(f"LATENCY PASS {args.netlist}: {len(results)} runs at {args.cycles} cycles")


if __name__ == "__main__":
    main()
