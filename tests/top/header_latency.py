# ============================================================================
# header_latency.py
# Probe timing of a capture against the compare's request windows
# ============================================================================

import argparse
import bisect
import sys
from collections import Counter

from fecmodel import compare
from fecmodel.interleave import CYCLE_BITS
from fecmodel.linefile import read_line_file
from fecmodel.transmit import SLOTS_PER_BLOCK


def probe_events(segments):
    """Probe events by name, each (segment, cycle, fields...), the ready bits of a stall read as binary."""
    events = {"probe_header": [], "probe_arrival": [], "probe_select": [], "probe_stall": []}
    for number, segment in enumerate(segments):
        for cycle, text in segment.events:
            words = text.split()
            if words[0] not in events:
                continue
            fields = [int(w, 2) if words[0] == "probe_stall" and i in (2, 3) else int(w)
                      for i, w in enumerate(words[1:])]
            events[words[0]].append((number, cycle, *fields))
    return events


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 header_latency.py")
    parser.add_argument("--line", required=True, help="capture of a +define+HEADER_PROBE build")
    parser.add_argument("--cells", required=True)
    parser.add_argument("--max-t", type=int, default=5)
    args = parser.parse_args(argv)

    segments = read_line_file(args.line)
    results, _, _, _ = compare.compare(args.line, args.cells, args.max_t)
    events = probe_events(segments)
    headers = events["probe_header"]
    if not headers:
        print("header_latency: no probe events, build with +define+HEADER_PROBE")
        return 2
    problems = []

    # Each core start builds header 0 and is carried by the next line start.
    runs = [i for i, h in enumerate(headers) if h[2] == 0]
    if len(runs) != len(results):
        problems.append(f"{len(runs)} core starts against {len(results)} line starts")
    built = {}
    steady, starting = [], Counter()
    for number, first in enumerate(runs[:len(results)]):
        last = runs[number + 1] if number + 1 < len(runs) else len(headers)
        result = results[number]
        floor = result.end_cycle - result.cycles
        for _, cycle, block, time, *_ in headers[first:last]:
            built[(number, block)] = time
            sent = result.slot_cycle + CYCLE_BITS * SLOTS_PER_BLOCK * block
            if sent >= result.end_cycle:
                continue
            early, late, is_starting = compare.header_window(result.slot_cycle, block)
            if not max(floor, early) <= cycle <= max(floor, late):
                problems.append(f"segment {number} block {block}: built at cycle {cycle}, window "
                                f"{max(floor, early):.1f} to {max(floor, late):.1f}")
            if cycle > floor:
                if is_starting:
                    starting[block] = sent - cycle
                else:
                    steady.append(sent - cycle)
    if steady:
        print(f"steady lead, header build to slot 1024k on lane 0: {min(steady)} to {max(steady)} line cycles, "
              f"{len(steady)} headers")
    print("lead after a core start (last seen per block): "
          + ", ".join(f"{k}: {v}" for k, v in sorted(starting.items())))

    # arrival after the end of the REQUEST frame
    selects, arrivals = events["probe_select"], events["probe_arrival"]
    if len(selects) != len(arrivals):
        problems.append(f"{len(selects)} REQUEST frames against {len(arrivals)} arrivals")
    spans = [a[3] - s[3] for s, a in zip(selects, arrivals)]
    if spans:
        print(f"REQUEST frame end to the framer: {min(spans)} to {max(spans)} ns, probe at the end of the "
              f"arrival cycle, {len(spans)} requests")

    # the header that judged each request against the compare's window
    requests, _ = compare.rate_requests(segments)
    breaks = [s.first_cycle for s in segments] + [segments[-1].first_cycle + segments[-1].cycles]
    order = sorted((time, number, block) for (number, block), time in built.items())
    either = 0
    for c in range(4):
        slots = compare.header_slots(results, c)
        own = [r for r in requests if r.channel == c]
        for r in own:
            r.early, r.late = compare.arrival_window(r.cycle, breaks)
        compare.check_channel_requests(slots, own, args.max_t)
        mine = [a for a in arrivals if a[2] == c]
        for r, a in zip(own, mine):
            truth = next(((n, k) for time, n, k in order if time >= a[3]), None)
            window = [(slots[j].segment, slots[j].block) for j in range(r.first, r.last + 1)]
            seen = truth in window
            either += r.first != r.last
            if not seen:
                problems.append(f"channel {c} request at cycle {r.cycle}: judged by {truth}, compare window "
                                f"{window}")
    print(f"rate requests {len(requests)}, {either} with more than one header in the compare's window")

    # A channel whose encoder was ready held the step for its data row words.
    causes = Counter()
    for _, _, _, _, encoders, channels, _ in events["probe_stall"]:
        for c in range(4):
            if not channels >> c & 1:
                causes[(c, "encoder" if not encoders >> c & 1 else "data row words")] += 1
    print(f"framer stalls inside a block: {len(events['probe_stall'])} core cycles"
          + "".join(f"; channel {c} {what}: {n}" for (c, what), n in sorted(causes.items())))

    # Runs of stall cycles of one channel, a core cycle being 11.1 ns
    runs, last, longest = Counter(), {}, Counter()
    for _, _, _, _, encoders, channels, time in events["probe_stall"]:
        for c in range(4):
            if channels >> c & 1:
                continue
            start, length = last.get(c, (None, 0))
            if start is not None and time - start <= 12:
                length += 1
            else:
                runs[c] += 1
                length = 1
            last[c] = (time, length)
            longest[c] = max(longest[c], length)
    if runs:
        print("stall runs by channel: " + ", ".join(f"channel {c} {runs[c]}, longest {longest[c]} cycles"
                                                    for c in sorted(runs)))

    # stalls of each block against the allowance of the windows
    by_time = sorted(headers, key=lambda h: h[3])
    header_times = [h[3] for h in by_time]
    per_block = Counter()
    for _, _, _, _, _, _, time in events["probe_stall"]:
        index = bisect.bisect_right(header_times, time) - 1
        if index < 0:
            problems.append(f"framer stall at {time} ns before the first header")
            continue
        per_block[index] += 1
    if per_block:
        spread = Counter(per_block.values())
        print(f"stall cycles a block, most {max(per_block.values())} against {compare.FRAMER_STALLS} allowed: "
              + ", ".join(f"{n} in {spread[n]}" for n in sorted(spread))
              + f", none in {len(headers) - len(per_block)} of {len(headers)} blocks")
    for index, count in sorted(per_block.items()):
        if count > compare.FRAMER_STALLS:
            _, _, block, time = by_time[index]
            problems.append(f"block {block} built from {time} ns: {count} stall cycles, "
                            f"{compare.FRAMER_STALLS} allowed")

    for p in problems:
        print(f"error: {p}")
    print(f"result {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
