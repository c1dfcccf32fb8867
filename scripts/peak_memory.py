#!/usr/bin/env python3
"""Resident memory and time of each sign-off run while a make runs.

usage: peak_memory.py TABLE

Samples every process every few seconds until it is stopped (SIGTERM or
SIGINT), and writes TABLE after each sample. Each process counts to the
sign-off run among its ancestors, named by its configuration file and its
output folder. The table gives each run's first and last sample, its length
and the peak of the summed resident memory of its processes, and a last row
with the peak of the memory in use on the whole machine.
"""

import os
import signal
import sys
import time

INTERVAL_S = 5

table_path = sys.argv[1]
runs = {}
machine_peak = 0.0
stopping = False


def stop(signum, frame):
    global stopping
    stopping = True


signal.signal(signal.SIGTERM, stop)
signal.signal(signal.SIGINT, stop)


def processes():
    found = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                command = handle.read().split(b"\0")
            with open(f"/proc/{entry}/statm") as handle:
                resident_pages = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        found[int(entry)] = (int(fields[1]), [part.decode(errors="replace") for part in command if part],
                             resident_pages * os.sysconf("SC_PAGE_SIZE"))
    return found


def signoff_run(command):
    for index, word in enumerate(command[:-2]):
        if os.path.basename(word) == "signoff" and command[index + 1] == "run":
            out = command[command.index("--out") + 1] if "--out" in command[:-1] else "-"
            return f"{command[index + 2]}\t{out}"
    return None


def machine_in_use():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            name, value = line.split(":")
            values[name] = int(value.split()[0]) * 1024
    return values["MemTotal"] - values["MemAvailable"]


def write_table():
    with open(table_path + ".new", "w") as handle:
        handle.write("run\tout\tstart\tend\tseconds\tpeak_gb\n")
        for (pid, name), (start, end, peak) in sorted(runs.items(), key=lambda item: item[1][0]):
            handle.write(f"{name}\t{time.strftime('%H:%M:%S', time.localtime(start))}\t"
                         f"{time.strftime('%H:%M:%S', time.localtime(end))}\t{end - start:.0f}\t{peak / 2**30:.2f}\n")
        handle.write(f"machine\t-\t-\t-\t-\t{machine_peak / 2**30:.2f}\n")
    os.replace(table_path + ".new", table_path)


while not stopping:
    now = time.time()
    table = processes()
    sums = {}
    for pid, (parent, command, resident) in table.items():
        current = pid
        name = None
        for _ in range(64):
            if current not in table:
                break
            name = signoff_run(table[current][1])
            if name:
                break
            current = table[current][0]
        if name:
            sums[(current, name)] = sums.get((current, name), 0) + resident
    for name, resident in sums.items():
        start, end, peak = runs.get(name, (now, now, 0))
        runs[name] = (start, now, max(peak, resident))
    machine_peak = max(machine_peak, machine_in_use())
    write_table()
    for _ in range(INTERVAL_S * 10):
        if stopping:
            break
        time.sleep(0.1)

write_table()
