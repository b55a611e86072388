# CI wall time with one job limit

## 1. Cause and change

CI ran `make -k -j4 test`, and `scripts/run_check.sh` cleared MAKEFLAGS, so
make ran at most four checks at a time while each check set its own
parallelism: twelve compile jobs for the top-level build, three for every
other Verilator build, eight top-level simulations at once and four
planted-fault workers of three compile jobs each. The four longest checks
(top level, synthesis, planted faults and the management unit) took more
than 15 processes between them on the 15 cores, and the short checks
waited for a free make slot, so they ran last.

The checks now share one limit, make's jobserver. `.ci/run` runs
`make -k -j$(nproc) test`, which is 15 slots on this machine, so every check
but pack starts at once, the longest listed first. `run_check.sh` passes on only
the jobserver (`-j15 --jobserver-auth=fifo:...`). Verilator then leaves `-j`
off the make that it runs, and every C++ compile waits for a slot. A script
that runs work side by side takes a slot for each piece beyond its first with
`scripts/job_slots.sh`, or the `JobSlots` class of `scripts/mutants.py`:

| Script                 | Work in a slot of its own                                                                               |
|------------------------|---------------------------------------------------------------------------------------------------------|
| `tests/top/run.sh`     | every scenario after the first, in the order resets, rate5, ci, prbs, operation, restart, gaps, latency |
| `tests/encoder/run.sh` | the second of the two Verilator builds                                                                  |
| `scripts/mutants.py`   | every check run on the tree or on a planted fault, after the first                                      |

Without a jobserver in MAKEFLAGS (a script run by hand, `make` without `-j`,
or a pipe jobserver of make before 4.4) nothing waits, and every check keeps
its own parallelism as before. `scripts/release.sh` runs the CI checks with
`nproc - 4` slots beside its four place-and-route runs. No testbench, verdict
or status file changed, and the model and tool tests gained `tests/jobs`.

## 2. Runs

Three runs used the clean-clone CI recipe, one after the other on this
machine, while other work ran on it. The present split was run again after
the shared limit, because the other work had been heavier during its first
run.

    git clone -q <worktree> DIR && cd DIR && env -i HOME=<empty folder> PATH=$PATH CI=true bash -c 'time bash .ci/run'

The load figures below are `uptime` at start and end, and the mean of the
one-minute load sampled every 5 s. The own running count is the mean number
of processes in state R whose working folder lies in the clone, and the
difference is an estimate of the other work's load.

| Run                  | Commit  | Start (load)     | End (load)       | Mean load | Own running | Other load | Checks              | Wall time   | User + sys CPU |
|----------------------|---------|------------------|------------------|-----------|-------------|------------|---------------------|-------------|----------------|
| Present split        | 42d2615 | 00:32:51 (12.03) | 01:09:38 (21.17) | 33.9      | 14.3        | 19.7       | 12 passed, 3 failed | 36 min 47 s | 129 min 39 s   |
| Shared limit         | 68e454c | 01:10:29 (15.85) | 01:33:01 (17.66) | 21.5      | 11.6        | 10.0       | 15 passed, 0 failed | 22 min 32 s | 163 min 52 s   |
| Present split, again | 42d2615 | 01:35:01 (16.19) | 01:57:48 (12.33) | 23.3      | 11.9        | 11.4       | 15 passed, 0 failed | 22 min 47 s | 159 min 48 s   |

The three failures of the first present split run came from the load. The
top-level check and synthesis reached the 1,800 s limit of `run_check.sh`,
and the pack check did not run without a netlist. Its top-level Verilator
build alone took 986 s, against 506 s with the shared limit and 401 s in the
second run of the present split.

The times of the checks, from their status files, are listed below. With the
shared limit every check starts at once, so its time also counts the waits
for slots.

| Check       | Present split                   | Shared limit                                 | Present split, again                         |
|-------------|---------------------------------|----------------------------------------------|----------------------------------------------|
| top level   | time-out, 1,800 s (build 986 s) | 1,351 s (build 506 s, resets scenario 633 s) | 1,239 s (build 401 s, resets scenario 764 s) |
| synthesis   | time-out, 1,800 s               | 1,327 s                                      | 1,303 s                                      |
| mutants     | 1,673 s                         | 1,179 s                                      | 920 s                                        |
| management  | 1,510 s                         | 894 s                                        | 728 s                                        |
| model       | 410 s                           | 394 s                                        | 215 s                                        |
| client      | 335 s                           | 489 s                                        | 170 s                                        |
| lint        | 273 s                           | 269 s                                        | 194 s                                        |
| framer      | 213 s                           | 300 s                                        | 95 s                                         |
| encoder     | 161 s                           | 358 s                                        | 86 s                                         |
| interleaver | 145 s                           | 297 s                                        | 83 s                                         |
| cdc         | 117 s                           | 259 s                                        | 104 s                                        |
| prbs        | 90 s                            | 265 s                                        | 51 s                                         |
| ecp5        | 58 s                            | 205 s                                        | 43 s                                         |
| line        | 20 s                            | 62 s                                         | 10 s                                         |
| pack        | did not run                     | 15 s                                         | 16 s                                         |

## 3. The limit kept

The same sampler counted the processes of each run in state R. The shared
limit never had more than 15 in its 293 samples. The present split reached
26 and was above 15 in 207 of its 446 samples, and 25 and 122 of 304 in its
second run. The user CPU of its first run is lower because the top-level
simulations and synthesis were stopped by their time-outs.

`tests/jobs` (part of the model and tool tests) starts six workers through
`run_check.sh` under make, in shell with `job_slots.sh` and in Python with
`JobSlots`, and checks that no more than three ran at once under `make -j3`
(two under `make -j2` for Python). It also checks that without a jobserver
all six run together, and that a check sees nothing of make's flags but the
jobserver. The tests were seen to fail with `job_slot_take` returning at once
and with `JobSlots` handing out every slot (2 of 4 failed, peaks of 6), and
with the earlier `run_check.sh`, which cleared MAKEFLAGS (3 of 4 failed).

## 4. Result

The shared limit is kept. It passed 15 of 15 in 22 min 32 s. The present
split took 22 min 47 s under a similar load from other work (an estimated
11.4 against 10.0), so the two are even within the scatter of a shared
machine. The first present split run (36 min 47 s, three time-outs) only
shows how far heavier load can stretch CI. The gain of the change is the
bound on processes, not wall time.

Synthesis and the pack step after it set the wall time in both
arrangements. Yosys runs on one core, and with the other work it took 1,303
to 1,327 s, against 698 s in the last synthesis of the main build. The
top-level check ended 24 s after synthesis with the shared limit and 64 s
before it in the present split. A shorter CI needs a faster synthesis, which
the job limit cannot give. No run was made on an idle machine, so the
15 min 37 s of the clean-clone run of 3006e18 (runs/release.md) has no
counterpart measured with the shared limit.

With the shared limit the short checks run beside the long ones and take
slots from the top-level build, so each of them takes longer than when it ran
alone late in the present split. On a loaded machine the shared limit also
takes a smaller share of the cores, because it runs fewer processes.
`make -n test` runs the checks marked `+` in the Makefile, because make
treats them as recursive. The release run with `nproc - 4` slots was not
run.

## 5. Clean-clone CI with the shared limit on a lightly loaded machine

`.ci/run` from a clean clone of 661f89a with an empty HOME and CI=true
(`env -i HOME=... PATH=$PATH CI=true bash -c 'time bash .ci/run'`), on a
machine whose only other work was the two synthesis runs of `make -j3
closure` (one Yosys each) for the first nine minutes. It passed 15 of 15 in
10 min 20 s wall, including the tool installs (106 min of user time).

| Check | Seconds |
|---|---|
| top | 616 |
| synth | 592 |
| mutants | 566 |
| management | 336 |
| client | 233 |
| model | 145 |
| encoder | 142 |
| framer | 105 |
| interleaver | 94 |
| prbs | 85 |
| lint | 80 |
| cdc | 71 |
| ecp5 | 58 |
| line | 21 |
| pack | 16 |

The top-level check built its testbench in 203 s and ran its ten
simulations in 356 s (748 checks, none failed; the resets scenario the
longest at 345 s). Synthesis and the top-level check end within half a
minute of each other, so the wall time is set by both; the 15 min 37 s of
the present split on 3006e18 was measured on another tree and day, so the
two are not compared here as figures of the same work.

The same command on a clean clone of 42a9f6a (the release 2.3 tree with its
records), on an otherwise idle machine, passed 15 of 15 in 8 min 2 s wall.

On a clean clone of 30d29e3 (the release 2.4 tree with its records), on an
otherwise idle machine, the same command passed 15 of 15 in 7 min 4 s wall
(91 min of user time). The top-level check passed 787 checks with the cutoff
scenario added (422 s), mutants took 424 s with rows 36 to 39 added, and
synthesis 378 s; the framer check took 100 s.

On a clean clone of 9aad61c (the release 2.5 tree with its records), beside
one client testbench build of other work, the same command passed 15 of 15
in 9 min 25 s wall (106 min of user time). The top-level check passed 923
checks with the lanes scenario added (494 s), synthesis took 448 s and the
planted faults 564 s with rows 40 to 42 added; the client check took 178 s
with its count step monitor and single-lane loss.

On a clean clone of f6348d4 (the release 2.5 tree with the client link
bench's single-lane loss and overflow runs), on an otherwise idle machine,
the same command passed 15 of 15 in 7 min 41 s wall (96 min of user time).

On a clean clone of af3de65 (the release 2.6 tree with its records), on an
otherwise idle machine, the same command passed 15 of 15 in 10 min 56 s wall
(134 min of user time). The planted faults took 656 s (every prbs row whose
bench passes now also runs the checker proof), the top-level check 560 s
(923 checks; the overflows scenario runs in the release list only),
synthesis 446 s, and the prbs check 176 s with the abc pdr proof at both
widths.
