#!/usr/bin/env python3
import re
import sys

# The kit charges each macro a clock energy of its own, while the drop analysis
# adds the specified macro power to every instance. The sign-off view drops
# the kit's power groups, so that the power counts once, and keeps the timing.
POWER_GROUPS = ("internal_power", "leakage_power", "power_lut_template")
POWER_ATTRIBUTES = ("cell_leakage_power",)


def group_end(text, start):
    """Index just past the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise ValueError("unbalanced braces in the Liberty file")


def strip_power(text):
    kept = []
    position = 0
    opening = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), re.MULTILINE)
    removed = 0
    while True:
        found = opening.search(text, position)
        if not found:
            kept.append(text[position:])
            break
        kept.append(text[position:found.start()])
        end = group_end(text, found.start())
        if end < len(text) and text[end] == "\n":
            end += 1
        position = end
        removed += 1
    text = "".join(kept)
    attribute = re.compile(r"^[ \t]*(%s)\s*:[^;]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), re.MULTILINE)
    text, count = attribute.subn("", text)
    return text, removed + count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_views.py KIT_LIBERTY OUTPUT_LIBERTY")
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    stripped, removed = strip_power(text)
    if not removed:
        sys.exit(f"{source}: no power group found, so the view would equal the kit's")
    if re.search(r"\b(internal_power|leakage_power|rise_power|fall_power)\b", stripped):
        sys.exit(f"{source}: a power group is left after stripping")
    if stripped.count("{") != stripped.count("}"):
        sys.exit(f"{source}: unbalanced braces after stripping")
    header = f"/* Written by scripts/macro_views.py from {source}: power groups removed, timing unchanged. */\n"
    with open(target, "w") as handle:
        handle.write(header + stripped)
    print(f"{target}: {removed} power groups and attributes removed")


if __name__ == "__main__":
    main()
