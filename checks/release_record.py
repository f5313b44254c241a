#!/usr/bin/env python3
"""Records the verdicts and final layouts of an exported release build, and compares the
layouts with the checksums of the last committed record."""

import hashlib
import json
import sys
from pathlib import Path

LAYOUTS = {
    "torun_ntt": "build/flow/results/asap7/torun_ntt/base/6_final.def",
    "torun_ntt-tag": "build/flow/results/asap7/torun_ntt/tag/6_final.def",
}


def read_record(path):
    record = {}
    if not path.exists():
        return record
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) < 3:
            raise SystemExit(f"release_record: unparsed line in {path}: {line}")
        record[(words[0], words[1])] = " ".join(words[2:])
    return record


def main():
    tree, record_path, commit = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    status_file = tree / "signoff.status"
    if not status_file.exists():
        raise SystemExit(f"release_record: {status_file} is missing, so the build did not finish")
    status = status_file.read_text().strip()
    previous = read_record(record_path)

    lines = [f"# Written by checks/release_record.py from make release_1x; do not edit.",
             f"commit all {commit}",
             f"make_signoff all exit {status}"]
    failures = [] if status == "0" else [f"make signoff exited {status}"]
    for name, layout in LAYOUTS.items():
        report = tree / "build" / "signoff" / name / "report.json"
        if not report.exists():
            failures.append(f"{name}: no sign-off report")
            lines.append(f"verdict {name} MISSING")
            continue
        data = json.loads(report.read_text())
        passed = sum(1 for check in data["checks"].values() if check.get("status") == "pass")
        verdict = f"{data['verdict']} ({passed} passed, sign-off {data['version']})"
        lines.append(f"verdict {name} {verdict}")
        if data["verdict"] != "PASS":
            failures.append(f"{name}: verdict {data['verdict']}")

        layout_path = tree / layout
        if not layout_path.exists():
            failures.append(f"{name}: no final DEF")
            lines.append(f"def_sha256 {name} MISSING")
            continue
        checksum = hashlib.sha256(layout_path.read_bytes()).hexdigest()
        lines.append(f"def_sha256 {name} {checksum}")
        expected = previous.get(("def_sha256", name))
        if expected and expected != checksum:
            failures.append(f"{name}: final DEF {checksum} differs from the record's {expected}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if failures:
        for failure in failures:
            print(f"FAIL release_1x: {failure}")
        (tree / "record.txt").write_text(text)
        print(f"The record was written to {tree / 'record.txt'} and {record_path} kept.")
        sys.exit(1)
    record_path.write_text(text)
    print("PASS release_1x")


main()
