import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import signal
import subprocess
import sys

TABLE = "tests/mutations.tsv"
ROW_TIMEOUT = 1200
FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status"]

# FIXED OPERATOR LIST
VERILOG_OPERATORS = [
    ("eq_to_ne", r"==", "!="),
    ("ne_to_eq", r"!=", "=="),
    ("plus_to_minus", r" \+ ", " - "),
    ("minus_to_plus", r" - ", " + "),
    ("and_to_or", r"&&", "||"),
    ("or_to_and", r"\|\|", "&&"),
    ("one_to_zero", r"1'b1", "1'b0"),
    ("zero_to_one", r"1'b0", "1'b1"),
    ("asr_to_lsr", r">>>", ">>"),
    ("bitand_to_bitor", r" & ", " | "),
]
LPF_OPERATORS = [
    ("halve_frequency", r"(FREQUENCY (?:PORT|NET) \"[^\"]+\" )([\d.]+)", None),
    ("lvds_to_single", r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    ("swap_standard", r"IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25"),
    ("drop_site", r"^LOCATE COMP .*;$", "# removed"),
]
FLOW_OPERATORS = [
    ("ge_to_gt", r">=", ">"),
    ("le_to_lt", r"<=", "<"),
    ("gt_to_ge", r" > ", " >= "),
    ("lt_to_le", r" < ", " <= "),
    ("plus_to_minus", r" \+ ", " - "),
    ("minus_to_plus", r" - ", " + "),
]

# CHECK FOR EACH SOURCE
CHECKS = [
    ("constraints/", "check-constraints"),
    ("rtl/core/fft", "test-fft"),
    ("rtl/core/cordic_vec", "test-fft"),
    ("rtl/core/cordic_share", "test-pilot"),
    ("rtl/core/result_merge", "test-coretb"),
    ("rtl/core/sync_lane", "test-coretb"),
    ("rtl/core/ofdma_sync_core", "test-coretb"),
    ("rtl/core/sym_timing", "test-front"),
    ("rtl/core/range_corr", "test-front"),
    ("rtl/core/window", "test-front"),
    ("rtl/core/burst_map", "test-map"),
    ("rtl/core/range_state", "test-map"),
    ("rtl/core/rotator", "test-map"),
    ("rtl/core/pilot", "test-pilot"),
    ("rtl/core/loop", "test-pilot"),
    ("rtl/shell/lvds", "test-lvds"),
    ("rtl/shell/cdc", "test-sdram"),
    ("rtl/shell/reg_cdc", "test-sdram"),
    ("rtl/shell/reset_sync", "test-sdram"),
    ("rtl/shell/sdram", "test-capture"),
    ("rtl/shell/capture", "test-capture"),
    ("rtl/shell/replay", "test-capture"),
    ("rtl/shell/host", "test-host"),
    ("rtl/shell/regbank", "test-host"),
    ("rtl/shell/results", "test-host"),
    ("rtl/shell/trace", "test-host"),
    ("flow/check_timing.py", "test-flow"),
    ("flow/endpoint_report.py", "test-flow"),
    ("flow/check_fall_transfer.py", "test-flow"),
]


# The clock-crossing testbenches of test-sdram build none of the capture and
# replay files, so a fault there runs only the part of the check that sees it.
NARROWER = {("test-sdram", "rtl/shell/sdram"): "test-capture",
            ("test-sdram", "rtl/shell/capture"): "test-capture",
            ("test-sdram", "rtl/shell/replay"): "test-capture"}


def target_for(row):
    for (check, prefix), target in NARROWER.items():
        if row["check"] == check and row["file"].startswith(prefix):
            return target
    return row["check"]


def check_for(path):
    for prefix, target in CHECKS:
        if path.startswith(prefix):
            return target
    return None


def operators_for(path):
    if path.endswith(".lpf"):
        return LPF_OPERATORS
    if path.endswith(".py"):
        return FLOW_OPERATORS
    return VERILOG_OPERATORS


def mutate_line(text, operator, path):
    for name, pattern, replacement in operators_for(path):
        if name != operator:
            continue
        if name == "halve_frequency":
            match = re.search(pattern, text)
            if not match:
                return None
            half = float(match.group(2)) / 2
            return text[:match.start(2)] + ("%g" % half) + text[match.end(2):]
        if not re.search(pattern, text):
            return None
        return re.sub(pattern, replacement, text, count=1)
    raise SystemExit("unknown operator " + operator)


def candidate_lines(path):
    lines = open(path).read().split("\n")
    candidates = []
    in_comment = False
    for number, text in enumerate(lines, 1):
        stripped = text.strip()
        if path.endswith(".v"):
            if stripped.startswith("//") or stripped.startswith("`") or not stripped:
                continue
            if "/*" in stripped:
                in_comment = True
            if in_comment:
                if "*/" in stripped:
                    in_comment = False
                continue
            if re.match(r"\s*(module|input|output|parameter|localparam)\b", text):
                continue
        elif stripped.startswith("#") or not stripped:
            continue
        elif path.endswith(".py") and re.match(r"\s*(import|from|def|class|print|parser\.)\b", text):
            continue
        for name, _pattern, _replacement in operators_for(path):
            if mutate_line(text, name, path) not in (None, text):
                candidates.append((number, name, text))
    return candidates


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(args):
    rows = read_table()
    rng = random.Random(args.seed)
    sources = sorted(
        path for path in subprocess.check_output(["git", "ls-files"], text=True).split()
        if check_for(path) and (path.endswith(".v") or path.endswith(".lpf") or path.endswith(".py"))
        and (not args.within or any(path.startswith(prefix) for prefix in args.within)))
    if not sources:
        raise SystemExit("no source has a check")
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    want_constraint = args.constraints
    drawn = 0
    attempts = 0
    while drawn < args.count and attempts < 1000:
        attempts += 1
        if want_constraint:
            pool = [path for path in sources if path.endswith(".lpf")]
        else:
            pool = [path for path in sources if not path.endswith(".lpf")]
        path = rng.choice(pool)
        candidates = [c for c in candidate_lines(path) if not args.matching or re.search(args.matching, c[2])]
        if not candidates:
            continue
        number, operator, text = rng.choice(candidates)
        if any(row["file"] == path and row["line"] == str(number) for row in rows):
            continue
        rows.append({
            "id": str(next_id), "file": path, "line": str(number), "operator": operator,
            "original": text.strip(), "mutated": mutate_line(text, operator, path).strip(),
            "check": check_for(path), "status": "drawn",
        })
        next_id += 1
        drawn += 1
        want_constraint = want_constraint and drawn < 1
    write_table(rows)
    print("drew %d rows into %s" % (drawn, TABLE))


def find_line(lines, row):
    # The row's line by number, or else the nearest line with the same text,
    # since edits above it move it. None when the text is gone.
    number = int(row["line"])
    if number <= len(lines) and lines[number - 1].strip() == row["original"]:
        return number
    found = [n for n, text in enumerate(lines, 1) if text.strip() == row["original"]]
    if not found:
        return None
    return min(found, key=lambda n: abs(n - number))


def locate(row, root="."):
    path = os.path.join(root, row["file"])
    if not os.path.exists(path):
        return None
    return find_line(open(path).read().split("\n"), row)


def run_row(row, build):
    folder = os.path.join(build, "mutate", "m%s" % row["id"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for path in subprocess.check_output(["git", "ls-files"], text=True).split():
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    path = os.path.join(folder, row["file"])
    number = locate(row, folder)
    if number is None:
        return row, "line gone", "", None
    lines = open(path).read().split("\n")
    mutated = mutate_line(lines[number - 1], row["operator"], row["file"])
    if mutated is None or mutated.strip() != row["mutated"]:
        return row, "line gone", "", None
    lines[number - 1] = mutated
    open(path, "w").write("\n".join(lines))
    log = os.path.join(folder, "check.log")
    # The testbench watchdogs end a hung run within seconds to minutes. A check
    # still running at the row's time limit is undecided, so the row fails.
    # Each row's make runs alone, outside the job slots of a calling make.
    env = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    with open(log, "w") as handle:
        process = subprocess.Popen(
            ["make", "-C", folder, target_for(row), "BUILD=" + os.path.join(os.path.abspath(folder), "build")],
            stdout=handle, stderr=subprocess.STDOUT, start_new_session=True, env=env)
        try:
            code = process.wait(timeout=ROW_TIMEOUT)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return row, "time-out after %d s" % ROW_TIMEOUT, log, number
    return row, "caught" if code != 0 else "missed", log, number


def run(args):
    rows = [row for row in read_table() if row["status"] not in ("does not build", "line gone", "equivalent")]
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids.split(",")]
    elif len(rows) < 3:
        print("0 passed, 1 failed")
        raise SystemExit("the mutation table has fewer than three live rows")
    if not args.ids and not any(row["file"].startswith("constraints/") or row["file"].startswith("flow/") for row in rows):
        print("0 passed, 1 failed")
        raise SystemExit("no row plants a fault in constraints or flow settings")
    caught = missed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, outcome, log, number in pool.map(lambda row: run_row(row, args.build), rows):
            where = row["line"] if number in (None, int(row["line"])) else "%s, now %d" % (row["line"], number)
            print("mutation %s %s:%s %s -> %s (%s)" % (row["id"], row["file"], where,
                                                    row["operator"], outcome, target_for(row)))
            if outcome == "caught":
                caught += 1
            else:
                missed += 1
                if outcome == "line gone":
                    print("  its text is no longer in the file: mark the row 'line gone' and draw another")
                if log:
                    print("  see " + log)
    print("%d passed, %d failed" % (caught, missed))
    sys.exit(1 if missed else 0)


def status(args):
    for row in read_table():
        number = locate(row)
        if row["status"] != "drawn":
            state = row["status"]
        elif number is None:
            state = "line gone"
        elif number != int(row["line"]):
            state = "moved to line %d" % number
        else:
            state = "in place"
        print("%s %s:%s %s -> %s" % (row["id"], row["file"], row["line"], row["operator"], state))


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    parser_draw = sub.add_parser("draw")
    parser_draw.add_argument("--seed", type=int, required=True)
    parser_draw.add_argument("--count", type=int, default=3)
    parser_draw.add_argument("--constraints", action="store_true")
    parser_draw.add_argument("--within", nargs="+", help="draw only from files under these prefixes")
    parser_draw.add_argument("--matching", help="draw only lines that match this expression")
    parser_run = sub.add_parser("run")
    parser_run.add_argument("--build", default="build")
    parser_run.add_argument("--jobs", type=int, default=4)
    parser_run.add_argument("--ids", help="comma-separated rows to run, for a manual check")
    sub.add_parser("status")
    args = parser.parse_args()
    {"draw": draw, "run": run, "status": status}[args.command](args)


if __name__ == "__main__":
    main()
