#!/usr/bin/env python3
# ==============================================================================
# peak_memory.py : peak memory and disk of a process tree
# ==============================================================================

import argparse
import os
import sys
import time


def children_map():
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open("/proc/%s/stat" % entry) as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry))
    return children


def tree(root):
    children = children_map()
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found


# Proportional set size counts a shared page once over the processes that map
# it, so the sum over the tree is the tree's own share of memory.
def pss_kb(pid):
    try:
        with open("/proc/%d/smaps_rollup" % pid) as rollup:
            for line in rollup:
                if line.startswith("Pss:"):
                    return int(line.split()[1])
    except OSError:
        pass
    return 0


def available_kb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1])
    sys.exit("peak_memory: no MemAvailable in /proc/meminfo")


def folder_kb(folder):
    total = 0
    for root, _, files in os.walk(folder):
        for name in files:
            try:
                total += os.lstat(os.path.join(root, name)).st_blocks // 2
            except OSError:
                pass
    return total


def main():
    parser = argparse.ArgumentParser(description="Sample the memory of a process and its descendants.")
    parser.add_argument("--pid", type=int, required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("--name", default="")
    parser.add_argument("--folder", help="folder whose disk use is sampled as well")
    parser.add_argument("--disk-every", type=int, default=15, help="memory samples between disk samples")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if not os.path.exists("/proc/%d" % args.pid):
        sys.exit("peak_memory: no process %d" % args.pid)
    start = time.time()
    peak, peak_at, least_free, samples = 0, 0.0, available_kb(), 0
    disk_peak = 0
    while os.path.exists("/proc/%d" % args.pid):
        total = sum(pss_kb(pid) for pid in tree(args.pid))
        samples += 1
        if total > peak:
            peak, peak_at = total, time.time() - start
        least_free = min(least_free, available_kb())
        if args.folder and samples % args.disk_every == 1:
            disk_peak = max(disk_peak, folder_kb(args.folder))
        time.sleep(args.interval)
    if samples == 0:
        sys.exit("peak_memory: process %d ended before the first sample" % args.pid)
    disk = ""
    if args.folder:
        if not os.path.isdir(args.folder):
            sys.exit("peak_memory: no folder %s" % args.folder)
        disk_end = folder_kb(args.folder)
        disk = ", disk %.2f GB at most and %.2f GB at the end" % (max(disk_peak, disk_end) / 1048576.0,
                                                                  disk_end / 1048576.0)
    with open(args.out, "w") as out:
        out.write("peak_memory: %s peak %.2f GB at %.0f s of %.0f s, %d samples, least available %.2f GB%s\n"
                  % (args.name or args.pid, peak / 1048576.0, peak_at, time.time() - start, samples,
                     least_free / 1048576.0, disk))


if __name__ == "__main__":
    main()
