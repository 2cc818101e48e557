#!/usr/bin/env python3
"""Timing from the hand-off folder alone against the same sessions with the project's constraints."""
import argparse
import os
import re
import sys

MODES = ("func", "shift", "bist")
CORNERS = ("SS", "TT", "FF")
LEVELS = ("partition", "top")
NUMBER = r"(-?\d+\.\d)"
SUMMARY = re.compile(rf"^(\w+)\s+(SS|TT|FF)\s+setup\s+{NUMBER}\s+tns\s+{NUMBER}\s+hold\s+{NUMBER}\s+tns\s+{NUMBER}"
                     rf"(?:\s+boundary setup\s+{NUMBER}\s+hold\s+{NUMBER})?", re.M)
PORTS = re.compile(rf"^(\w+)\s+(SS|TT|FF)\s+ports\s+input setup\s+{NUMBER}\s+hold\s+{NUMBER}\s+"
                   rf"output setup\s+{NUMBER}\s+hold\s+{NUMBER}", re.M)
SAME = 0.1


def read(path):
    if not os.path.exists(path):
        return None, None
    text = open(path).read()
    summary, ports = SUMMARY.search(text), PORTS.search(text)
    return ([float(value) for value in summary.groups()[2:] if value is not None] if summary else None,
            [float(value) for value in ports.groups()[2:]] if ports else None)


# an output captured at the reference register gets the timer's reconvergence credit, which a number can't carry;
# the credit is at most the spread between the reference's late and early clock arrival
def credit(path):
    if not os.path.exists(path):
        return None
    values = dict(line.split(None, 1) for line in open(path) if line.strip())
    return float(values["late"]) - float(values["early"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--flat", required=True, help="the flat timing summary of the sign-off run")
    parser.add_argument("--only", help="one session, such as top_func_SS")
    args = parser.parse_args()

    flat = {}
    if os.path.exists(args.flat):
        for match in SUMMARY.finditer(open(args.flat).read()):
            flat[(match.group(1), match.group(2))] = [float(value) for value in match.groups()[2:] if value is not None]

    failed = 0
    print("session               setup ref/hand-off   hold ref/hand-off   output setup, hold change")
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}_{mode}_{corner}"
                if args.only and name != args.only:
                    continue
                reference = read(os.path.join(args.reference, name + ".log"))
                handoff = read(os.path.join(args.handoff, name + ".log"))
                if None in reference or None in handoff:
                    print(f"FAIL  {name}: summary missing from the {'reference' if None in reference else 'hand-off'} log")
                    failed += 1
                    continue
                (summary, ports), (summary_handoff, ports_handoff) = reference, handoff
                problems = []
                change = [b - a for a, b in zip(ports[2:], ports_handoff[2:])]
                bound = credit(os.path.join(args.reference, name + ".arrival"))
                if bound is None:
                    problems.append("no reference arrival")
                    bound = 0.0
                elif any(value > SAME or value < -bound for value in change):
                    problems.append(f"output paths beyond the reconvergence credit of {bound:.1f} ps")

                # where an output path is the worst of a check on both sides, its worst slack follows the output's
                # change, within the credit; where another path is the reference's worst, the hand-off's worst is
                # the lesser of that path, which both sides time alike, and the output's worst within the credit;
                # every other figure must be the reference's
                worst_output = {0: 2, 2: 3}
                for index, (a, b) in enumerate(zip(summary, summary_handoff)):
                    if abs(a - b) <= SAME:
                        continue
                    output = worst_output.get(index)
                    if (output is not None and abs(a - ports[output]) <= SAME
                            and abs(b - ports_handoff[output]) <= SAME and -bound <= b - a <= SAME):
                        continue
                    if (output is not None and a < ports[output] - SAME
                            and -bound <= ports_handoff[output] - ports[output] <= SAME
                            and abs(b - min(a, ports_handoff[output])) <= SAME):
                        continue
                    problems.append("worst slack or total differs")
                    break
                if len(summary) != len(summary_handoff):
                    problems.append("worst slack or total differs")
                if any(abs(a - b) > SAME for a, b in zip(ports[:2], ports_handoff[:2])):
                    problems.append("input paths differ")
                if level == "top" and corner in ("SS", "FF"):
                    signed = flat.get((mode, corner))
                    if signed is None:
                        problems.append("no flat timing figure of the sign-off run")
                    elif any(abs(a - b) > SAME for a, b in zip(signed, summary)):
                        problems.append(f"reference differs from flat timing {signed[0]:.1f}/{signed[2]:.1f}")
                failed += bool(problems)
                print(f"{'FAIL' if problems else 'PASS'}  {name:<18} {summary[0]:7.1f} {summary_handoff[0]:7.1f}    "
                      f"{summary[2]:6.1f} {summary_handoff[2]:6.1f}    {change[0]:6.1f} {change[1]:6.1f}"
                      f"{'  ' + ', '.join(problems) if problems else ''}")
    print(f"{'FAIL' if failed else 'PASS'}  stand-alone constraints: {failed} sessions differ")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
