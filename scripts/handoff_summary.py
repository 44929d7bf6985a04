#!/usr/bin/env python3
"""Sign-off summary of a level for its hand-off folder."""

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def log_summary(path):
    """Take the closing lines of a sign-off run's log, from its figures to its verdict."""
    with open(path) as log:
        lines = [line.rstrip("\n") for line in log]
    starts = [number for number, line in enumerate(lines) if line.startswith("figures:")]
    verdicts = [number for number, line in enumerate(lines) if line.startswith("SIGNOFF ")]
    if not starts or not verdicts or verdicts[-1] < starts[-1]:
        sys.exit(f"FAIL {path} does not close with a sign-off run's figures and verdict")
    return lines[starts[-1]:verdicts[-1] + 1]


def report_summary(report):
    """Write one line a check from the report, then the figures and the verdict."""
    lines = []
    for name, check in report["checks"].items():
        status = check["status"].upper()
        items = check["items"]
        if items:
            passed = sum(item["status"] == "pass" for item in items)
            text = f"{passed} of {len(items)} items passed"
        else:
            text = check["notes"][0] if check["notes"] else ""
        lines.append(f"{status:<5} {name:<12} {text}".rstrip())
        for item in items:
            if item["status"] != "pass":
                lines.append(f"        {item['status']} {item['name']}: {item['text']}")
    figures = " ".join(f"{key}={value:g}" if isinstance(value, float) else f"{key}={value}"
                       for key, value in report["figures"].items())
    lines.append(f"figures: {figures}")
    lines.append(f"SIGNOFF {report['verdict']} {report['name']}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", default="")
    parser.add_argument("--build", required=True)
    parser.add_argument("--layout", default="", help="the folder of the judged layout, build/LEVEL by default")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.report) as source:
        report = json.load(source)
    level = report["name"]
    print(f"Sign-off summary of {level} from {arguments.report}: verdict {report['verdict']}")

    # Take the summary from the run's log where one is kept, else from the report
    if arguments.log:
        lines = log_summary(arguments.log)
        if lines[-1].split()[1] != report["verdict"]:
            sys.exit(f"FAIL {arguments.log} ends {lines[-1].split()[1]}, the report says {report['verdict']}")
        source_line = f"Closing lines of {arguments.log}"
    else:
        lines = report_summary(report)
        source_line = f"Taken from {os.path.basename(arguments.report)}, since no log of the run is kept"

    # Compare the layout and constraints that sign-off judged with the current ones
    provenance = []
    for path, digest in sorted(report["inputs"].items()):
        if arguments.layout and path.startswith(arguments.layout.rstrip("/") + "/"):
            current = path
        elif path.startswith(f"build/{level}/"):
            current = os.path.join(arguments.build, path[len("build/"):])
        elif path.startswith(f"constraints/{level}."):
            current = path
        else:
            continue
        if not os.path.exists(current):
            state = "missing now"
        elif sha256(current) == digest:
            state = "unchanged since sign-off"
        else:
            state = "CHANGED since sign-off"
        provenance.append(f"{path}: {state}")
        print(f"  {path}: {state}")

    with open(arguments.out, "w") as output:
        output.write(f"Sign-off of {level}, signoff {report['version']}, verdict {report['verdict']}\n")
        output.write(f"{source_line}:\n\n")
        output.write("\n".join(lines) + "\n\n")
        output.write("Inputs of the run against the current build:\n")
        output.write("\n".join(provenance) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
