#!/usr/bin/env python3
"""Own-check summary"""

import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) < 4:
        print("usage: summary.py RESULT_DIR PENDING KEY...")
        return 2
    result_dir = Path(sys.argv[1])
    pending = pending_keys(sys.argv[2])
    verdicts = {}
    for key in sys.argv[3:]:
        result = result_dir / f"{key}.result"
        if not result.is_file():
            verdicts[key] = ("ERROR", "no result file, the check did not judge")
            continue
        words = result.read_text().split()
        if len(words) < 3 or words[0] != "RESULT" or words[1] != key or words[2] not in ("PASS", "FAIL"):
            verdicts[key] = ("ERROR", f"unreadable result: {' '.join(words[:6])}")
            continue
        figure = " ".join(words[3:])
        if words[2] == "PASS":
            verdicts[key] = ("PASS", figure)
        elif key in pending:
            verdicts[key] = ("OPEN", figure)
        else:
            verdicts[key] = ("FAIL", figure)

    for key, (verdict, figure) in verdicts.items():
        print(f"{verdict:5} {key:16} {figure}")
    states = {verdict for verdict, _ in verdicts.values()}
    if states & {"ERROR", "FAIL"}:
        print("OWN CHECKS FAIL")
        return 1
    print("OWN CHECKS OPEN" if "OPEN" in states else "OWN CHECKS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
