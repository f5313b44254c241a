#!/usr/bin/env python3
"""Records the verdicts and final layouts of an exported release build, and compares the
layouts with the checksums of the last committed record.

    release_record.py TREE RECORD COMMIT [--target NAME] [--layout LEVEL=DEF ...]

Without --layout, the layouts are those of release 1.2's commit (the base and the tag variant)."""

import hashlib
import json
import sys
from pathlib import Path

RELEASE_1X_LAYOUTS = {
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


def parse_arguments(argv):
    positional, layouts, target = [], {}, "release_1x"
    words = list(argv)
    while words:
        word = words.pop(0)
        if word == "--target" and words:
            target = words.pop(0)
        elif word == "--layout" and words:
            name, separator, path = words.pop(0).partition("=")
            if not separator or not name or not path:
                raise SystemExit(f"release_record: --layout takes LEVEL=DEF, not {name}{separator}{path}")
            layouts[name] = path
        elif word.startswith("--"):
            raise SystemExit(f"release_record: unknown or incomplete option {word}")
        else:
            positional.append(word)
    if len(positional) != 3:
        raise SystemExit("release_record: usage: release_record.py TREE RECORD COMMIT [--target NAME] [--layout LEVEL=DEF ...]")
    return positional, layouts or RELEASE_1X_LAYOUTS, target


def main():
    (tree, record_path, commit), layouts, target = parse_arguments(sys.argv[1:])
    tree, record_path = Path(tree), Path(record_path)
    status_file = tree / "signoff.status"
    if not status_file.exists():
        raise SystemExit(f"release_record: {status_file} is missing, so the build did not finish")
    status = status_file.read_text().strip()
    previous = read_record(record_path)

    lines = [f"# Written by checks/release_record.py from make {target}; do not edit.",
             f"commit all {commit}",
             f"make_signoff all exit {status}"]
    failures = [] if status == "0" else [f"make signoff exited {status}"]
    for name, layout in layouts.items():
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
        if not expected:
            failures.append(f"{name}: {record_path} holds no checksum to compare with")
        elif expected != checksum:
            failures.append(f"{name}: final DEF {checksum} differs from the record's {expected}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if failures:
        for failure in failures:
            print(f"FAIL {target}: {failure}")
        (tree / "record.txt").write_text(text)
        print(f"The record was written to {tree / 'record.txt'} and {record_path} kept.")
        sys.exit(1)
    record_path.write_text(text)
    print(f"PASS {target}")


main()
