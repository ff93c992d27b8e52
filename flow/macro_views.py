#!/usr/bin/env python3
import sys


def strip_groups(text, name):
    out = []
    position = 0
    while True:
        start = text.find(name, position)
        if start < 0:
            out.append(text[position:])
            return "".join(out)
        line_start = text.rfind("\n", 0, start) + 1
        brace = text.find("{", start)
        depth = 0
        end = brace
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_end = text.find("\n", end)
        out.append(text[position:line_start])
        position = line_end + 1 if line_end >= 0 else len(text)


source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
stripped = strip_groups(text, "internal_power(")
if "internal_power" in stripped or stripped.count("{") != stripped.count("}"):
    sys.exit(f"{source}: internal power left or braces unbalanced")
with open(target, "w") as handle:
    handle.write(stripped)
