import argparse
import sys
import time
from collections import defaultdict
from pathlib import Path

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model import gen_cases, jtl_model


def mode_from(arguments):
    if arguments.case:
        entry = gen_cases.case(arguments.case)
        return entry.mode
    if None in (arguments.L, arguments.M, arguments.S, arguments.np):
        raise SystemExit("give --case or all of -L -M -S --np")
    lane_map = None
    if arguments.map:
        lane_map = tuple(int(lane) for lane in arguments.map.split(","))
    return jtl_model.make_mode(arguments.L, arguments.M, arguments.S, arguments.np,
                               arguments.K, lane_map, arguments.rbd)


def grouped(modes):
    by_format = defaultdict(list)
    for mode in modes:
        by_format[mode.format].append(mode.K)
    return [f"{fmt}  K=" + ",".join(str(K) for K in ks) for fmt, ks in by_format.items()]


def show_summary(arguments):
    enumeration = jtl_model.enumerate_modes()
    for name, value in enumeration.summary().items():
        print(f"{name:22s} {value}")
    if arguments.list:
        print("\nno legal K")
        for fmt in enumeration.no_k:
            print(f"  {fmt}")
        print("\nrefused by staging")
        for fmt, reason in enumeration.refused:
            print(f"  {fmt}: {reason}")


def show_coverage(arguments):
    enumeration = jtl_model.enumerate_modes()
    table = jtl_model.candidate_table()
    total = len(enumeration.modes)
    if arguments.sources is None:
        print("sources  covered  percent")
        for sources in range(jtl_model.SOURCES_MIN, jtl_model.SOURCES_MAX + 1, 4):
            covered = len(table.coverage(sources))
            print(f"{sources:7d}  {covered:7d}  {100 * covered / total:7.2f}")
        print("positions needed per slot: " + " ".join(str(len(entries)) for entries in table.needed))
        return

    covered = table.coverage(arguments.sources)
    print(f"UNPACK_SOURCES {arguments.sources}: {len(covered)} of {total} modes "
          f"({100 * len(covered) / total:.2f}%)")
    if arguments.missing:
        covered = set(covered)
        lines = grouped(mode for mode in enumeration.modes if mode not in covered)
    else:
        lines = grouped(covered)
    for line in lines:
        print(line)


def show_mode(arguments):
    print(jtl_model.describe(mode_from(arguments)))


def run_check(arguments):
    enumeration = jtl_model.enumerate_modes()
    modes = enumeration.modes
    if not arguments.all:
        modes = modes[::max(1, len(modes) // arguments.sample)]
    start = time.time()
    for index, mode in enumerate(modes):
        if arguments.shuffle:
            mode = jtl_model.shuffled(mode, index)
            arrival = jtl_model.random_arrival(mode, index)
        else:
            arrival = None
        jtl_model.check_mode(mode, seed=index, multiframes=arguments.multiframes, arrival=arrival)
    print(f"{len(modes)} modes, {arguments.multiframes} multiframes each, passed in {time.time() - start:.1f} s")


def show_change(arguments):
    old = gen_cases.case(arguments.old).mode
    new = gen_cases.case(arguments.new).mode
    change = jtl_model.check_mode_change(old, new, empty_multiframes=arguments.empty)
    print(f"{arguments.old} -> {arguments.new}: last old read B{change.last_old_read:+d}, "
          f"first new read B{change.first_new_read:+d}, margin {change.margin}, "
          f"{'holds' if change.holds else 'fails'}")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    summary = commands.add_parser("summary", help="enumeration of frame formats and modes")
    summary.add_argument("--list", action="store_true", help="list formats with no K and refused formats")
    summary.set_defaults(run=show_summary)

    coverage = commands.add_parser("coverage", help="modes covered by the unpack candidates")
    coverage.add_argument("--sources", type=int, choices=range(jtl_model.SOURCES_MIN, jtl_model.SOURCES_MAX + 1),
                          metavar="N", help="UNPACK_SOURCES, 40..64")
    coverage.add_argument("--missing", action="store_true", help="list the modes not covered")
    coverage.set_defaults(run=show_coverage)

    mode = commands.add_parser("mode", help="parameters of one mode")
    mode.add_argument("--case", help="named test case")
    mode.add_argument("-L", type=int)
    mode.add_argument("-M", type=int)
    mode.add_argument("-S", type=int)
    mode.add_argument("--np", type=int, choices=(12, 16))
    mode.add_argument("-K", type=int, help="smallest legal K when omitted")
    mode.add_argument("--rbd", type=int, default=0)
    mode.add_argument("--map", help="physical lane of each logical lane, for example 7,2,5,0")
    mode.set_defaults(run=show_mode)

    check = commands.add_parser("check", help="cycle-by-cycle check of legal modes")
    check.add_argument("--all", action="store_true")
    check.add_argument("--sample", type=int, default=300)
    check.add_argument("--multiframes", type=int, default=2)
    check.add_argument("--shuffle", action="store_true", help="random lane map, RBD and lane skew per mode")
    check.set_defaults(run=run_check)

    change = commands.add_parser("change", help="read port check of a mode change between named cases")
    change.add_argument("old")
    change.add_argument("new")
    change.add_argument("--empty", type=int, default=1, help="multiframes without lane data between them")
    change.set_defaults(run=show_change)

    arguments = parser.parse_args(argv)
    try:
        arguments.run(arguments)
    except (jtl_model.ModeError, KeyError) as error:
        raise SystemExit(str(error))


if __name__ == "__main__":
    main()
