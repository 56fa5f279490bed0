#!/usr/bin/env python3
"""Random-bus idle dump with full-load activity."""
# deliberate test bug: the random-bus idle dump is replaced by the full-load
# dump with core_req0_valid, core_req1_valid and l2_fill_valid held at 0, so
# the window shows no requests but carries full-load activity. Only the ratio
# judgement of the random-bus window can catch it.
import os
import sys

VALIDS = ("core_req0_valid", "core_req1_valid", "l2_fill_valid")


def say(text):
    print(f"idle_random_full_load: {text}", flush=True)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: idle_random_full_load.py FULL.vcd IDLE_RANDOM.vcd")
    source, target = sys.argv[1], sys.argv[2]

    # Refuse a linked build folder
    # A copy made for the fault has build files of its own; a link or an
    # absolute path could reach the real build.
    if os.path.isabs(target) or os.path.realpath(target) != os.path.abspath(target):
        sys.exit(f"idle_random_full_load: {target} is absolute or reached through a link, not planting")
    if os.path.realpath(source) == os.path.realpath(target):
        sys.exit("idle_random_full_load: source and target are the same file")

    say(f"reading {source}")
    codes = {}
    changes = 0
    lines = 0
    temporary = target + ".planting"
    with open(source) as dump, open(temporary, "w") as out:

        # Find the codes of the top-level valids
        # Cell pins on the same nets share a valid's code, so dropping its
        # changes holds those pins low too.
        depth = 0
        for line in dump:
            out.write(line)
            words = line.split()
            if words[:1] == ["$scope"]:
                depth += 1
            elif words[:1] == ["$upscope"]:
                depth -= 1
            elif words[:1] == ["$var"] and depth == 3 and len(words) >= 5 and words[4] in VALIDS:
                if words[2] != "1":
                    sys.exit(f"idle_random_full_load: {words[4]} is {words[2]} bits wide, not 1")
                codes[words[3]] = words[4]
            elif words[:1] == ["$enddefinitions"]:
                break
        missing = set(VALIDS) - set(codes.values())
        if missing:
            sys.exit(f"idle_random_full_load: no top-level variable for {', '.join(sorted(missing))} in {source}")

        # Hold the valids at 0
        # Their first values become 0 and every later change is dropped.
        seen = set()
        for line in dump:
            lines += 1
            if line[:1] in "01xXzZ" and line[1:].rstrip("\n") in codes:
                code = line[1:].rstrip("\n")
                if code in seen:
                    changes += 1
                    continue
                seen.add(code)
                line = f"0{code}\n"
            elif line[:1] in "bBrR" and line.split()[-1:] and line.split()[-1] in codes:
                sys.exit(f"idle_random_full_load: vector value for {codes[line.split()[-1]]} in {source}")
            out.write(line)
        for code in set(codes) - seen:
            say(f"{codes[code]} had no value in the dump and stays without one")
    os.replace(temporary, target)

    say(f"held {', '.join(VALIDS)} at 0, dropped {changes} of their changes in {lines} lines")
    say(f"wrote {target}")


if __name__ == "__main__":
    main()
