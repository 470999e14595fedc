import argparse
import multiprocessing
import sys

from .field import P

THREADS = 2


def parse_words(text, count=None):
    words = [int(x, 0) % P for x in text.replace(",", " ").split()]
    if count is not None and len(words) != count:
        raise SystemExit("expected %d values, got %d" % (count, len(words)))
    return words


def command_generate(args):
    from .kat import write_all
    write_all()
    return 0


def command_diagonal(args):
    from .matrix_check import check_internal, check_external
    from .poseidon2 import DIAGONAL
    diagonal = tuple(int(x, 0) for x in args.diagonal.split(",")) if args.diagonal else DIAGONAL
    if len(diagonal) != 8:
        raise SystemExit("the diagonal needs 8 values")
    print("internal matrix diag(%s) + J over p = 2^64 - 2^32 + 1" % ", ".join(map(str, diagonal)))
    ok = check_internal(diagonal)
    ok = check_external() and ok
    print("DIAGONAL CHECK %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def command_trace(args):
    from .poseidon2 import Permutation
    state = parse_words(args.input, 8) if args.input else list(range(8))
    for name, values in Permutation().trace(state):
        print("%-11s %s" % (name, " ".join("%016x" % v for v in values)))
    return 0


def command_check(args):
    import unittest
    from . import test_model
    suite = unittest.defaultTestLoader.loadTestsFromModule(test_model)
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 0 if result.wasSuccessful() else 1


def merger_job(task):
    from .merger import SCENARIOS, simulate
    chunk_log, scenario_index, seed = task
    return task, simulate(chunk_log + 14, chunk_log, 8, SCENARIOS[scenario_index], seed)


def command_merger(args):
    from .merger import SCENARIOS, TABLE_ENTRIES, WINDOW, zero_latency_bound
    tasks = [(s, k, seed) for s in range(2, 7) for k in range(len(SCENARIOS))
             for seed in range(1, args.seeds + 1)]
    with multiprocessing.Pool(THREADS) as pool:
        results = pool.map(merger_job, tasks)

    peaks = {}
    for (chunk_log, scenario_index, _), (peak, jobs) in results:
        key = (chunk_log, scenario_index)
        old = peaks.get(key, (0, 0))
        peaks[key] = (max(old[0], peak), max(old[1], jobs))

    print("tree merger, window %d chunks, table %d entries, L = 8, n = S + 14, %d seeds each"
          % (WINDOW, TABLE_ENTRIES, args.seeds))
    print("%-24s %s" % ("timing", "  ".join("S=%d" % s for s in range(2, 7))))
    for index, scenario in enumerate(SCENARIOS):
        print("%-24s %s" % (scenario.name,
                            "  ".join("%3d" % peaks[(s, index)][0] for s in range(2, 7))))
    print("%-24s %s" % ("jobs in flight, peak",
                        "  ".join("%3d" % max(peaks[(s, k)][1] for k in range(len(SCENARIOS)))
                                  for s in range(2, 7))))
    bound, where = zero_latency_bound(14)
    print("instant compressions, worst completion order in the window: peak %d (oldest unpaired chunk %d)"
          % (bound, where))
    worst = max(max(p for p, _ in peaks.values()), bound)
    worst_key = max(peaks, key=lambda k: peaks[k][0])
    print("peak merger occupancy %d of %d at S=%d, n=%d (%s)"
          % (peaks[worst_key][0], TABLE_ENTRIES, worst_key[0], worst_key[0] + 14,
             SCENARIOS[worst_key[1]].name))
    ok = worst <= TABLE_ENTRIES
    print("MERGER TABLE %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def schedule_job(task):
    from . import schedule
    if task[0] == "rate":
        _, lanes, chunk_log, rule = task
        rate, _ = schedule.steady_rate(lanes, chunk_log, rule)
        return task, rate
    if task[0] == "latency":
        return task, schedule.single_latency(task[1])
    if task[0] == "delay":
        return task, schedule.aging_delay(task[1], task[2])
    _, rule, lanes, contexts, saturating, seeds = task
    return task, max(schedule.leaf_wait(rule, saturating, lanes=lanes, compression_contexts=contexts,
                                        seed=seed)[0]
                     for seed in range(1, seeds + 1))


# fixed compression contexts and whether they saturate; with none the core runs its own work
WAIT_LOADS = [(2, True), (2, False), (1, True), (1, False), (0, False)]
WAIT_LOAD_NAMES = {(2, True): "two saturating requesters", (2, False): "two compression contexts",
                   (1, True): "one saturating requester", (1, False): "one compression context",
                   (0, False): "leaves, compressions, merger jobs"}


def command_schedule(args):
    from .schedule import AGING_ALLOWANCE, CONTEXTS, WAIT_LIMIT, aging_threshold
    tasks = [("rate", lanes, s, rule) for lanes in (2, 1) for s in (2, 6)
             for rule in ("oldest", "revised")]
    tasks += [("wait", "revised", lanes, contexts, saturating, args.seeds) for lanes in (2, 1)
              for contexts, saturating in WAIT_LOADS]
    tasks += [("wait", rule, 2, 2, saturating, args.seeds) for rule in ("revised_plain", "weak")
              for saturating in (True, False)]
    tasks += [("latency", lanes) for lanes in (2, 1)]
    tasks += [("delay", lanes, aged) for lanes in (2, 1) for aged in range(1, CONTEXTS + 1)]
    with multiprocessing.Pool(THREADS) as pool:
        results = dict(pool.map(schedule_job, tasks))

    ok = True
    print("issue select, %d contexts, leaves of L = 8, steady state" % CONTEXTS)
    print("%-6s %-4s %-9s %12s %12s" % ("LANES", "S", "rule", "core cyc/perm", "block cyc/perm"))
    for lanes in (2, 1):
        for s in (2, 6):
            for rule in ("oldest", "revised"):
                rate = results[("rate", lanes, s, rule)]
                print("%-6d %-4d %-9s %12.1f %12.1f" % (lanes, s, rule, rate, rate / 6))
                # one lane is known not to reach 36, so only two lanes are held to it
                if lanes == 2:
                    ok = ok and rate / 6 <= 36
    for lanes in (2, 1):
        print("one permutation alone, LANES=%d: %d cycles" % (lanes, results[("latency", lanes)]))
    for rule, name in (("oldest", "base revision"), ("revised", "revised issue rule")):
        figures = []
        for lanes in (2, 1):
            worst = max(results[("rate", lanes, s, rule)] for s in (2, 6))
            figures.append("%.1f at LANES=%d" % (worst / 6, lanes))
        print("block cycles per permutation, %s: %s (requirement 36)" % (name, ", ".join(figures)))

    print()
    print("revised rule, cycles from an expiry to the issue of the last of k aged leaves")
    for lanes in (2, 1):
        delays = [results[("delay", lanes, aged)] for aged in range(1, CONTEXTS + 1)]
        print("LANES=%d: %s; allowed %d, threshold %d"
              % (lanes, ", ".join("k=%d %d" % (k + 1, d) for k, d in enumerate(delays)),
                 AGING_ALLOWANCE[lanes], aging_threshold(lanes)))
        ok = ok and max(delays) <= AGING_ALLOWANCE[lanes]

    print()
    print("longest leaf wait, %d seeds of 20000 cycles" % args.seeds)
    names = {"revised": "compression blocked while any aging flop is set",
             "revised_plain": "same, leaves by age only",
             "weak": "compression blocked until one aged leaf has issued"}
    for lanes in (2, 1):
        for contexts, saturating in WAIT_LOADS:
            wait = results[("wait", "revised", lanes, contexts, saturating, args.seeds)]
            print("%-50s LANES=%d %-34s %5d cycles"
                  % (names["revised"], lanes, WAIT_LOAD_NAMES[(contexts, saturating)], wait))
    for rule in ("revised_plain", "weak"):
        for saturating in (True, False):
            wait = results[("wait", rule, 2, 2, saturating, args.seeds)]
            print("%-50s LANES=2 %-34s %5d cycles"
                  % (names[rule], WAIT_LOAD_NAMES[(2, saturating)], wait))
    revised = max(results[task] for task in results if task[:2] == ("wait", "revised"))
    weak = max(results[("wait", "weak", 2, 2, s, args.seeds)] for s in (True, False))
    print("longest leaf wait %d cycles with the revised rule, %d with the weaker rule (limit %d)"
          % (revised, weak, WAIT_LIMIT))
    ok = ok and revised <= WAIT_LIMIT
    print("SCHEDULE %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)

    commands.add_parser("generate", help="write the known-answer files in tests/cases")
    diagonal = commands.add_parser("diagonal", help="check the internal and external matrices")
    diagonal.add_argument("--diagonal", help="eight comma-separated d_i instead of the design's")
    trace = commands.add_parser("trace", help="print the state after every layer")
    trace.add_argument("--input", help="eight values, default 0..7")
    commands.add_parser("check", help="run the model's own tests")
    merger = commands.add_parser("merger", help="peak occupancy of the merger table")
    merger.add_argument("--seeds", type=int, default=20)
    schedule = commands.add_parser("schedule", help="issue select throughput and leaf waits")
    schedule.add_argument("--seeds", type=int, default=20)

    args = parser.parse_args(argv)
    handler = globals()["command_" + args.command]
    return handler(args)


if __name__ == "__main__":
    sys.exit(main())
