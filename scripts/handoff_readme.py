#!/usr/bin/env python3
"""README of a level's hand-off folder."""

import argparse
import datetime
import os
import sys
import textwrap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.folder
    corners = arguments.corners

    # Describe each file, which must all be there
    files = [
        (f"{level}.odb", f"routed and filled database, a copy of build/{level}/6_final.odb"),
        (f"{level}.gds", f"layout, a copy of build/{level}/6_final.gds"
         + (" with the channel's layout merged in" if level == "pimc_top" else "")),
        (f"{level}.lef", "abstract of the routed layout"),
    ]
    files += [(f"{level}_{corner}.lib", f"timing view at {corner}") for corner in corners]
    files += [
        (f"{level}.v", "netlist without fill and tap cells"),
        (f"{level}_physical.v", "netlist with every instance, fill and tap cells included"),
        (f"{level}.spef", "parasitics of the routed wires"),
        (f"{level}.func.sdc", "functional mode constraints"),
        (f"{level}.shift.sdc", "scan shift mode constraints"),
        ("signoff_report.json", "report of the last sign-off run"),
        ("signoff_summary.txt", "summary of that run, and its inputs against the current build"),
    ]
    missing = [name for name, _ in files if not os.path.exists(os.path.join(folder, name))]
    if missing:
        sys.exit(f"FAIL {folder} lacks {', '.join(missing)}")

    # Read the verdict and whether the judged layout is the current one
    with open(os.path.join(folder, "signoff_summary.txt")) as source:
        summary = source.read().splitlines()
    verdict = summary[0].rsplit(" ", 1)[-1]
    changed = [line.split(":")[0] for line in summary if line.endswith("CHANGED since sign-off")]
    missing_now = [line.split(":")[0] for line in summary if line.endswith("missing now")]
    if verdict == "PASS" and not changed and not missing_now:
        signoff = (f"The last sign-off run of {level} gives SIGNOFF PASS, and the layout and constraints that it "
                   "judged are those of the build from which this folder was written.")
    else:
        reasons = []
        if verdict != "PASS":
            reasons.append(f"the last sign-off run gives SIGNOFF {verdict}")
        if changed:
            reasons.append(f"{', '.join(changed)} changed after that run")
        if missing_now:
            reasons.append(f"{', '.join(missing_now)} no longer exist")
        signoff = f"{level} is not signed off: {' and '.join(reasons)}. See signoff_summary.txt."

    width = max(len(name) for name, _ in files) + 4
    rule = "=" * width + " " + "=" * max(len(text) for _, text in files)
    table = [rule, f"{'File':<{width}} Contents", rule]
    table += [f"{'``' + name + '``':<{width}} {text}" for name, text in files]
    table.append(rule)

    made = datetime.datetime.fromtimestamp(os.path.getmtime(os.path.join(folder, f"{level}.odb")),
                                           datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    views = ("Each timing view was written in its own session at its corner, from the routed database with "
             "its extracted parasitics and the functional constraints without their ``set_driving_cell`` "
             "lines, so that no driver delay is counted into the arcs from the ports. The clock tree is "
             "propagated. The views' delays carry no timing derate, so the top's own derates apply to them, "
             "while their setup and hold values already include the level's derates. A view holds no path "
             "exception given with ``-through`` or ``-to``, so such paths are timed as single-cycle paths in "
             "the view, which errs on the tight side.")
    if level == "pimc_top":
        views += " The top's views time each channel copy with the channel's view of the same corner."
    sections = [
        (f"{level} hand-off", "=", [
            f"This folder holds the routed ``{level}`` with the views that chip integration reads. Every file "
            f"was written by ``make handoff`` on {made} from the database and the sign-off report in the "
            "build, and none of them is kept under version control.",
            "\n".join(table)]),
        ("Sign-off", "-", [signoff]),
        ("Timing views", "-", [views]),
        ("Parasitics", "-", [
            f"The kit has one extraction rules file (``{os.path.basename(arguments.rules)}``), which serves "
            f"every corner, so one SPEF is handed off for {', '.join(corners)}. The corners differ by their "
            "cell libraries alone."]),
        ("Constraints", "-", [
            "The mode constraints source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), "
            "which count the port budgets from the layout's mean clock arrival. You need those procedures, "
            "or the same budgets set against fixed reference pins, to read the constraints elsewhere."]),
    ]
    blocks = []
    for heading, underline, paragraphs in sections:
        blocks.append(f"{heading}\n{underline * len(heading)}")
        for paragraph in paragraphs:
            blocks.append(paragraph if paragraph.startswith("=") else textwrap.fill(paragraph, 100))
    text = "\n\n".join(blocks) + "\n"
    with open(arguments.out, "w") as output:
        output.write(text)
    print(f"Wrote {arguments.out}: {signoff}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
