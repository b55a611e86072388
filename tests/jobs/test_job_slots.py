# ============================================================================
# test_job_slots.py
# Job slots of make's jobserver in the check runners
# ============================================================================

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUN_CHECK = ROOT / "scripts" / "run_check.sh"
WORKERS = 6

SHELL_WORKERS = f"""
source {ROOT}/scripts/job_slots.sh
pids=()
for index in $(seq {WORKERS}); do
    [ ${{#pids[@]}} -eq 0 ] || job_slot_take
    (trap job_slot_give EXIT; echo "start $(date +%s%N)" >> "$1"; sleep 0.4; echo "end $(date +%s%N)" >> "$1") &
    pids+=($!)
    job_slot_token=""
done
wait "${{pids[@]}}"
"""

PYTHON_WORKERS = f"""
import os, sys, threading, time
sys.path.insert(0, {str(ROOT / "scripts")!r})
import mutants
slots = mutants.JobSlots(os.environ.get("MAKEFLAGS"))
def work():
    with slots.slot():
        with open(sys.argv[1], "a") as log:
            log.write(f"start {{time.time_ns()}}\\n")
        time.sleep(0.4)
        with open(sys.argv[1], "a") as log:
            log.write(f"end {{time.time_ns()}}\\n")
threads = [threading.Thread(target=work) for _ in range({WORKERS})]
for thread in threads:
    thread.start()
for thread in threads:
    thread.join()
"""


def run_make(tmp_path, jobs, command):
    """Run COMMAND LOG through run_check.sh as the one recipe of a make -jJOBS."""
    log = tmp_path / "workers.log"
    (tmp_path / "Makefile").write_text(f"all:\n\t+{RUN_CHECK} {tmp_path}/result -- {command} {log}\n")
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    options = [f"-j{jobs}"] if jobs else []
    result = subprocess.run(["make", "-s", "-k", *options, "-C", str(tmp_path), "all", "BUILD=unused"],
                            capture_output=True, text=True, timeout=60, env=environment)
    assert result.returncode == 0, result.stdout + result.stderr + (tmp_path / "result.log").read_text()
    return log


def peak(log):
    events = []
    for line in log.read_text().split("\n"):
        if line:
            kind, stamp = line.split()
            events.append((int(stamp), 0 if kind == "end" else 1))
    assert sum(kind for _, kind in events) == WORKERS, "not every worker ran"
    running = highest = 0
    for _, kind in sorted(events):
        running += 1 if kind else -1
        highest = max(highest, running)
    return highest


def test_shell_workers_keep_the_limit(tmp_path):
    (tmp_path / "workers.sh").write_text(SHELL_WORKERS)
    assert peak(run_make(tmp_path, 3, f"bash {tmp_path}/workers.sh")) <= 3


def test_python_workers_keep_the_limit(tmp_path):
    (tmp_path / "workers.py").write_text(PYTHON_WORKERS)
    assert peak(run_make(tmp_path, 2, f"{sys.executable} {tmp_path}/workers.py")) <= 2


def test_workers_run_at_once_without_a_jobserver(tmp_path):
    (tmp_path / "workers.sh").write_text(SHELL_WORKERS)
    (tmp_path / "workers.py").write_text(PYTHON_WORKERS)
    assert peak(run_make(tmp_path, None, f"bash {tmp_path}/workers.sh")) > 3
    (tmp_path / "workers.log").unlink()
    assert peak(run_make(tmp_path, None, f"{sys.executable} {tmp_path}/workers.py")) > 2


def test_only_the_jobserver_reaches_a_check(tmp_path):
    (tmp_path / "flags.sh").write_text('echo "$MAKEFLAGS|${MAKELEVEL:-}" > "$1"\n')
    flags = run_make(tmp_path, 4, f"bash {tmp_path}/flags.sh").read_text().strip()
    passed, level = flags.split("|")
    assert passed.split()[0] == "-j4" and passed.split()[1].startswith("--jobserver-auth=fifo:")
    assert len(passed.split()) == 2 and level == "", flags
