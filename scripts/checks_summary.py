#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path


def pending_rows(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not line.startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Verdict of the project's own checks.")
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("logs", type=Path, nargs="+")
    args = parser.parse_args()

    results = {}
    for log in args.logs:
        text = log.read_text(errors="replace") if log.exists() else ""
        lines = re.findall(r"^CHECK (\S+) (PASS|FAIL)\b ?(.*)$", text, re.M)
        if not lines:
            tail = [line for line in text.splitlines() if line.strip()][-1:] or ["no log"]
            lines = [(log.stem.split(".")[0], "FAIL", f"did not run ({log.name}: {tail[0][:160]})")]
        for key, verdict, figure in lines:
            results.setdefault(key, []).append((verdict, figure.lstrip(": ")))

    # A log without a CHECK line is a check that did not run, which fails like a miss. A miss
    # listed in signoff/pending leaves the verdict open, and a listed check that passes fails it.
    rows = pending_rows(args.pending)
    missed, listed = [], []
    for key in sorted(results):
        for verdict, figure in results[key]:
            state = verdict
            if verdict == "FAIL":
                state = "pending" if key in rows else "FAIL"
                (listed if key in rows else missed).append(key)
            print(f"{state:<8} {key:<20} {figure}")
    stale = sorted(key for key in rows if key in results and all(v == "PASS" for v, _ in results[key]))
    for key in stale:
        print(f"FAIL     {key:<20} passes, but signoff/pending still lists it")

    if missed or stale:
        print(f"CHECKS FAIL: {len(set(missed))} checks missed outside the pending list, {len(stale)} stale rows")
        return 1
    if listed:
        print(f"CHECKS OPEN: every miss is on the pending list ({', '.join(sorted(set(listed)))})")
        return 0
    print(f"CHECKS PASS: {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
