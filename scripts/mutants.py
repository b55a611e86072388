#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Planted-fault draw and check runner
# ============================================================================
"""Draw planted faults into a table, or run every fault in the table.

mutants.py --draw N [--seed S] [--folder F] [--match REGEX]
                                  append N new rows to tests/mutants.tsv,
                                  drawn from lines that match REGEX
mutants.py --build DIR            run each row's check on a mutated copy

A row is caught when its check fails on the mutated copy. The run fails
unless every row that builds is caught, and also when the check passes on
the unmutated tree (a check that cannot fail proves nothing).
"""
import argparse
import concurrent.futures
import contextlib
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import threading

TABLE = pathlib.Path("tests/mutants.tsv")
HEADER = "id\tfile\tline\toperator\toriginal\tmutated\tcheck\tnote\n"

# fixed operator list, tried in this order on the drawn line
OPERATORS = [
    ("equality", r"==", "!="),
    ("inequality", r"!=", "=="),
    ("logical-and", r"&&", "||"),
    ("logical-or", r"\|\|", "&&"),
    ("increment", r"\+ 1'b1", "+ 1'b0"),
    ("less-than", r"(?<![<=])<(?![<=])", "<="),
    ("greater-equal", r">=", ">"),
    ("invert-condition", r"if \(([^()]+)\)", r"if (!(\1))"),
    ("constant", r"(?<![\w'])(\d+)(?![\w'])", None),
    ("io-type", r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    ("site", r'SITE "([A-Z]+)(\d+)"', None),
    ("frequency", r"(\d+) MHZ", None),
    ("option-drop", r'\s--usercode\s+"[^"]*"', ""),
]

# The constant operator on a declaration mostly widens a vector by one
# bit, which no check can see, so declarations are left to the others.
DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|int|localparam|parameter)\b")

# which check covers which folder
CHECKS = {
    "rtl/encoder": "tests/encoder/run.sh",
    "rtl/client": "tests/client/run_tests.sh",
    "rtl/ingress": "tests/client/run_tests.sh",
    "rtl/framer": "tests/framer/run.sh",
    "rtl/management": "tests/management/run.sh",
    "rtl/interleaver": "tests/interleaver/run_tests.sh",
    "rtl/line": "tests/line/run_tests.sh+tests/interleaver/run_tests.sh",
    "rtl/prbs": "tests/prbs/run.sh",
    "constraints": "scripts/check_constraints.sh",
    "scripts/pack_bitstream.sh": "tests/pack/run.sh",
}


class JobSlots:
    """Slots of make's jobserver fifo (GNU make 4.4), the first being the one
    that make gave this process. Without a jobserver every slot is free."""

    def __init__(self, makeflags):
        match = re.search(r"--jobserver-auth=fifo:(\S+)", makeflags or "")
        self.fifo = os.open(match.group(1), os.O_RDWR) if match else None
        self.own = threading.Lock()

    @contextlib.contextmanager
    def slot(self):
        if self.fifo is None:
            yield
        elif self.own.acquire(blocking=False):
            try:
                yield
            finally:
                self.own.release()
        else:
            token = os.read(self.fifo, 1)
            try:
                yield
            finally:
                os.write(self.fifo, token)


SLOTS = None


def mutate(line, operator, rng):
    name, pattern, replacement = operator
    if not re.search(pattern, line):
        return None
    if name == "constant" and DECLARATION.match(line):
        return None
    if name == "constant":
        match = re.search(pattern, line)
        value = int(match.group(1))
        return line[:match.start(1)] + str(value + 1) + line[match.end(1):]
    if name == "site":
        match = re.search(pattern, line)
        return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]
    if name == "frequency":
        match = re.search(pattern, line)
        return line[:match.start(1)] + str(int(match.group(1)) // 2) + line[match.end(1):]
    return re.sub(pattern, replacement, line, count=1)


def candidates(only=None):
    files = []
    for folder in CHECKS:
        if only and folder != only:
            continue
        if pathlib.Path(folder).is_file():
            files.append(pathlib.Path(folder))
            continue
        for path in sorted(pathlib.Path(folder).rglob("*")):
            if path.suffix in (".sv", ".lpf") and path.is_file():
                files.append(path)
    return files


def code_line(text):
    stripped = text.strip()
    return stripped and not stripped.startswith(("//", "#", "`", "import", "module", "endmodule"))


def draw(count, seed, only=None, match=None):
    rng = random.Random(seed)
    rows = TABLE.read_text().splitlines()[1:] if TABLE.is_file() else []
    next_id = max((int(row.split("\t")[0]) for row in rows), default=0) + 1
    drawn = {tuple(row.split("\t")[1:3]) for row in rows}
    files = candidates(only)
    if match:
        pattern = re.compile(match)
        files = [path for path in files if any(code_line(text) and pattern.search(text)
                                               for text in path.read_text().splitlines())]
        if not files:
            sys.exit(f"mutants.py: no code line matches {match}")
    added = 0
    while added < count:
        path = rng.choice(files)
        lines = path.read_text().splitlines()
        number = rng.randrange(len(lines))
        if not code_line(lines[number]):
            continue
        if match and not pattern.search(lines[number]):
            continue
        if (str(path), str(number + 1)) in drawn:
            continue
        for operator in OPERATORS:
            mutated = mutate(lines[number], operator, rng)
            if mutated is not None and mutated != lines[number]:
                folder = next(key for key in CHECKS if str(path).startswith(key))
                drawn.add((str(path), str(number + 1)))
                rows.append("\t".join([str(next_id), str(path), str(number + 1), operator[0],
                                       lines[number].strip(), mutated.strip(), CHECKS[folder], ""]))
                next_id += 1
                added += 1
                break
    TABLE.write_text(HEADER + "\n".join(rows) + "\n")


def run_check(tree, check, build):
    if "+" in check:
        results = [run_check(tree, part, f"{build}_{index}") for index, part in enumerate(check.split("+"))]
        failing = [result for result in results if result[0] != 0]
        return (failing[0] if failing else results[0])
    if check in ("tests/interleaver/run_tests.sh", "tests/line/run_tests.sh"):
        command = ["env", f"BUILD={build}", "bash", check]
    else:
        command = ["bash", check, str(build)]
    with SLOTS.slot():
        result = subprocess.run(command, cwd=tree, capture_output=True, text=True, timeout=1200)
    return result.returncode, (result.stdout + result.stderr)[-2000:]


def locate(file, index, original):
    """Line index of the drawn line, followed to the nearest copy when edits moved it."""
    path = pathlib.Path(file)
    if not path.is_file():
        return None
    lines = path.read_text().splitlines()
    if index < len(lines) and lines[index].strip() == original:
        return index
    matches = [number for number, text in enumerate(lines) if text.strip() == original]
    return min(matches, key=lambda number: abs(number - index)) if matches else None


def mutate_and_check(row, build):
    identifier, file, number, operator, original, mutated, check = row[:7]
    lines = pathlib.Path(file).read_text().splitlines()
    index = int(number) - 1
    tree = build / f"mutant{identifier}"
    if tree.exists():
        shutil.rmtree(tree)
    # every build folder stays out of the copy, whatever its name, because
    # a copied build folder holds the earlier copies too
    shutil.copytree(".", tree, ignore=shutil.ignore_patterns("build*", ".git", "__pycache__"))
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = indent + mutated
    (tree / file).write_text("\n".join(lines) + "\n")
    status, _ = run_check(tree, check, tree / "build_check")
    shutil.rmtree(tree, ignore_errors=True)
    return status


def run(build, workers=4):
    global SLOTS
    SLOTS = JobSlots(os.environ.get("MAKEFLAGS"))
    build = pathlib.Path(build).resolve()
    rows = [line.split("\t") for line in TABLE.read_text().splitlines()[1:] if line.strip()]
    if len(rows) < 3:
        sys.exit("mutants: fewer than three rows in the table")
    if not any(row[6] == "scripts/check_constraints.sh" for row in rows):
        sys.exit("mutants: no row in constraints or flow settings")

    # rows to run
    active = []
    for row in rows:
        identifier, file, number, original = row[0], row[1], row[2], row[4]
        note = row[7] if len(row) > 7 else ""
        if note.startswith("equivalent"):
            print(f"mutant {identifier}: listed as equivalent ({note})")
            continue
        index = locate(file, int(number) - 1, original)
        if index is None:
            print(f"mutant {identifier}: line gone or changed, row kept as not applicable")
            continue
        active.append(row[:2] + [str(index + 1)] + row[3:])

    # each check must pass on the unmutated tree, and fail on its mutant
    failures = []
    checks = sorted({row[6] for row in active})
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        baseline = {check: pool.submit(run_check, ".", check, build / f"baseline_{index}")
                    for index, check in enumerate(checks)}
        mutants = {row[0]: pool.submit(mutate_and_check, row, build) for row in active}
        for check, future in baseline.items():
            status, tail = future.result()
            if status != 0:
                failures.append(f"{check} fails on the unmutated tree")
                print(tail)
        for row in active:
            status = mutants[row[0]].result()
            verdict = "caught" if status != 0 else "MISSED"
            print(f"mutant {row[0]} {row[1]}:{row[2]} {row[3]}: {verdict}")
            if status == 0:
                failures.append(f"mutant {row[0]} not caught by {row[6]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"mutants: {len(active) - len(failures)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--draw", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--folder", help="draw only from this folder")
    parser.add_argument("--match", help="draw only lines that match this regular expression")
    parser.add_argument("--build", default="build/mutants")
    arguments = parser.parse_args()
    if arguments.draw:
        draw(arguments.draw, arguments.seed, arguments.folder, arguments.match)
    else:
        run(arguments.build)


if __name__ == "__main__":
    main()
