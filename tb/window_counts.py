#!/usr/bin/env python3
# ============================================================================
# window_counts.py : buffer, port and hold counts of the rate windows
# ============================================================================
import argparse
import collections
import re
import sys

WINDOW_LINE = re.compile(r"INFO workload phase (\d+): (\w+) led by at least (\d+), cycles (\d+) to (\d+)")
QUEUE_ROWS = [
    ("write-backs", "write_back"),
    ("fetch reads", "fetch_read"),
    ("  of the word fetched the cycle before", "fetch_repeat"),
    ("cycles with a fetch refused its store", "fetch_refused"),
    ("new entries", "create"),
    ("links", "link"),
    ("removals", "drop"),
    ("head reads", "head_read"),
    ("head reads refused", "head_refused"),
    ("second reads", "second_read"),
    ("second reads refused", "second_refused"),
    ("cycles with write room low", "room_low"),
    ("cycles with fewer than 4 spare slots", "pressure"),
    ("busiest store, reads", "busiest_reads"),
    ("busiest store, write-backs", "busiest_writes"),
]
PIPE_ROWS = [
    ("operations entered", "enter"),
    ("cycles held at DECIDE", "held"),
    ("  for write room", "held_room"),
    ("  for order wait", "held_order"),
    ("cycles ready with nothing offered", "not_offered"),
]


def fields(line):
    parts = line.split()
    values = dict(part.split("=", 1) for part in parts[3:])
    return parts[1], int(parts[2]), values


def add_queue(count, cycle, values, last_fetch):
    count["cycles"] += 1
    count["write_back"] += values["write"].count("1")
    if values["fetch_served"] == "1":
        count["fetch_read"] += 1
        count["fetch_repeat"] += last_fetch == (cycle - 1, values["fetch_word"])
    count["fetch_refused"] += values["fetch"] == "1" and values["fetch_served"] == "0"
    count["create"] += values["create"] == "1"
    count["link"] += int(values["link"])
    count["drop"] += int(values["drop"])
    count["head_read"] += values["head"] == "11"
    count["head_refused"] += values["head"] == "10"
    count["second_read"] += values["second"] == "11"
    count["second_refused"] += values["second"] == "10"
    count["room_low"] += values["room"] == "0"
    count["pressure"] += values["pressure"] == "1"
    for bank in range(4):
        count[f"reads{bank}"] += values["read"][3 - bank] == "1"
        count[f"writes{bank}"] += values["write"][3 - bank] == "1"


def add_pipe(count, values):
    held = values["decide_valid"] == "1" and values["hold"] == "1"
    count["enter"] += values["enter"] == "1"
    count["held"] += held
    count["held_room"] += held and values["room"] == "0"
    count["held_order"] += held and values["room"] == "1" and values["order"] == "1"
    count["not_offered"] += values["port"] == "01"


def main():
    parser = argparse.ArgumentParser(description="Counts of the rate windows from a traced workload log")
    parser.add_argument("log")
    options = parser.parse_args()

    lines = open(options.log).read().splitlines()
    spans = {}
    for line in lines:
        match = WINDOW_LINE.match(line)
        if match:
            spans[int(match.group(1))] = (int(match.group(4)), int(match.group(5)), int(match.group(3)))

    if not spans:
        sys.exit(f"FAIL window_counts: no rate window in {options.log}")

    def window_of(cycle):
        for window, (first, last, _) in spans.items():
            if first <= cycle <= last:
                return window
        return None

    counts = collections.defaultdict(collections.Counter)
    last_fetch = {}
    for line in lines:
        if not line.startswith(("QTRACE", "STRACE")):
            continue
        path, cycle, values = fields(line)
        window = window_of(cycle)
        if line.startswith("QTRACE"):
            unit = "prq" if ".u_prq." in path else "umq"
            if window is not None:
                add_queue(counts[(window, unit)], cycle, values, last_fetch.get(unit))
            if values["fetch_served"] == "1":
                last_fetch[unit] = (cycle, values["fetch_word"])
        elif window is not None:
            add_pipe(counts[(window, "arrival" if ".u_arrival_pipe." in path else "post")], values)

    if not counts:
        sys.exit(f"FAIL window_counts: no trace lines inside the windows of {options.log}")

    for window in sorted(spans):
        first, last, lead = spans[window]
        active = "prq" if counts[(window, "prq")]["create"] else "umq"
        queue = counts[(window, active)]
        busiest = max(range(4), key=lambda bank: queue[f"reads{bank}"] + queue[f"writes{bank}"])
        queue["busiest_reads"] = queue[f"reads{busiest}"]
        queue["busiest_writes"] = queue[f"writes{busiest}"]
        messages = max(1, queue["drop"])
        print(f"Window {window}: {active.upper()}, cycles {first} to {last} ({last - first + 1}), "
              f"{queue['drop']} messages, lead at least {lead}, busiest store bank {busiest}")
        print(f"  {'':40} {'count':>7} {'per message':>12} {'per cycle':>10}")
        for label, key in QUEUE_ROWS:
            value = queue[key]
            print(f"  {label:40} {value:7d} {value / messages:12.2f} {value / (last - first + 1):10.2f}")
        for unit in ("arrival", "post"):
            for label, key in PIPE_ROWS:
                indent = "  " if label.startswith(" ") else ""
                print(f"  {indent + unit + ' ' + label.strip():40} {counts[(window, unit)][key]:7d}")
        print()


if __name__ == "__main__":
    main()
