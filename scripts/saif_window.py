#!/usr/bin/env python3
import argparse
import re
import sys

DURATION = re.compile(r"^\(DURATION (\d+)\)$")
SIGNAL = re.compile(r"^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
FIELDS = ("T0", "T1", "TZ", "TX", "TB", "TC")


# the activity between the end of the head run and the end of the whole run
def window(whole, head, out):
    signals = 0
    span = None
    for number, (line, early) in enumerate(zip(whole, head), start=1):
        line = line.rstrip("\n")
        early = early.rstrip("\n")
        duration = DURATION.match(line)
        if duration:
            start = DURATION.match(early)
            if not start:
                return f"line {number}: the head run has no duration here"
            span = int(duration.group(1)) - int(start.group(1))
            if span <= 0:
                return f"line {number}: the head run lasts as long as the whole run or longer"
            out.write(f"(DURATION {span})\n")
            continue
        signal = SIGNAL.match(line)
        if not signal:
            if line != early:
                return f"line {number}: the runs differ in structure ({line.strip()!r})"
            out.write(line + "\n")
            continue
        before = SIGNAL.match(early)
        if not before or before.group(1) != signal.group(1):
            return f"line {number}: the runs name different signals ({line.strip()!r})"
        counts = [int(signal.group(index)) - int(before.group(index)) for index in range(2, 8)]
        if min(counts) < 0:
            return f"line {number}: {signal.group(1).strip()} has less activity in the whole run than in its head"
        out.write(signal.group(1) + " " + " ".join(f"({field} {count})" for field, count in zip(FIELDS, counts)) + ")\n")
        signals += 1
    if span is None or signals == 0:
        return "no duration or no signal was read"
    return span, signals


def main():
    parser = argparse.ArgumentParser(description="Keeps the activity of a run after the point where a shorter run of it ended.")
    parser.add_argument("--whole", required=True, help="activity of the whole run")
    parser.add_argument("--head", required=True, help="activity of the same run cut short where the window starts")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.whole) as whole, open(args.head) as head, open(args.out, "w") as out:
            result = window(whole, head, out)
            if isinstance(result, tuple) and (whole.readline() or head.readline()):
                result = "the runs differ in length"
    except OSError as error:
        result = repr(error)
    if isinstance(result, str):
        print(f"FAIL activity window: {result}")
        return 1
    span, signals = result
    print(f"activity window: {span / 1e3:.0f} ns of {signals} signals")
    return 0


if __name__ == "__main__":
    sys.exit(main())
