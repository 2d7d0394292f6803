"""Spread of the register latencies written by scripts/register_latency.tcl.

Usage: latency_spread.py FILE... ; prints, for each file, the count, mean, median, range,
5th and 95th percentiles and standard deviation of the latencies of the registers on
the register tree and behind clock gates (lines marked "other:" are left out).
"""
import statistics
import sys


def main(paths):
    if not paths:
        sys.exit("usage: latency_spread.py FILE...")
    for path in paths:
        values = []
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: expected pin, gate and latency")
                if fields[1].startswith("other:"):
                    continue
                values.append(float(fields[2]))
        if not values:
            sys.exit(f"{path}: no register latency")
        values.sort()
        count = len(values)
        print(f"{path}: {count} registers, mean {statistics.fmean(values):.1f} ps, "
              f"median {values[count // 2]:.1f} ps, "
              f"{values[0]:.1f} to {values[-1]:.1f} ps, 5% {values[count // 20]:.1f}, "
              f"95% {values[count * 19 // 20]:.1f}, deviation {statistics.pstdev(values):.1f} ps")


if __name__ == "__main__":
    main(sys.argv[1:])
