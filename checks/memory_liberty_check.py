#!/usr/bin/env python3
"""Each memory view for sign-off must equal the kit's view with its power groups taken out."""
import argparse
import re
import sys
from pathlib import Path

POWER_GROUPS = {"internal_power", "leakage_power"}
POWER_ATTRIBUTES = {"cell_leakage_power"}
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError("unreadable text at offset %d" % position)
        token = match.group(0)
        position = match.end()
        if token.isspace() or token.startswith("/*") or token == "\\\n":
            continue
        result.append(token)
    return result


def parse(stream, index=0, closing=None):
    """Statements until a closing brace: (name, args, body) for groups, (name, value) otherwise."""
    statements = []
    while index < len(stream):
        name = stream[index]
        if name == "}":
            if closing is None:
                raise ValueError("unexpected closing brace")
            return statements, index + 1
        index += 1
        if stream[index] == ":":
            end = index + 1
            while stream[end] not in (";", "}") and not (end > index + 1 and stream[end + 1:end + 2] == [":"]):
                end += 1
            statements.append((name, tuple(stream[index + 1:end])))
            index = end + 1 if stream[end] == ";" else end
        elif stream[index] == "(":
            end = stream.index(")", index)
            arguments = tuple(token for token in stream[index + 1:end] if token != ",")
            index = end + 1
            if index < len(stream) and stream[index] == "{":
                body, index = parse(stream, index + 1, "}")
                statements.append((name, arguments, tuple(body)))
            else:
                statements.append((name, arguments))
                if index < len(stream) and stream[index] == ";":
                    index += 1
        else:
            raise ValueError("statement %s has neither value nor arguments" % name)
    if closing is not None:
        raise ValueError("missing closing brace")
    return statements, index


def without_power(statements):
    kept = []
    removed = 0
    for statement in statements:
        if statement[0] in POWER_GROUPS or statement[0] in POWER_ATTRIBUTES:
            removed += 1
            continue
        if len(statement) == 3:
            body, count = without_power(statement[2])
            removed += count
            statement = (statement[0], statement[1], body)
        kept.append(statement)
    return tuple(kept), removed


def first_difference(kit, view, path=""):
    for position, (left, right) in enumerate(zip(kit, view)):
        here = "%s/%s" % (path, left[0])
        if left[:2] != right[:2]:
            return "%s: kit %s, view %s" % (here, left[:2], right[:2])
        if len(left) != len(right):
            return "%s: group in one view only" % here
        if len(left) == 3:
            difference = first_difference(left[2], right[2], "%s(%s)" % (here, ",".join(left[1])))
            if difference:
                return difference
    if len(kit) != len(view):
        return "%s: %d statements in the kit, %d in the view" % (path or "/", len(kit), len(view))
    return None


def count_groups(statements, name):
    return sum((statement[0] == name) + (count_groups(statement[2], name) if len(statement) == 3 else 0)
               for statement in statements)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit-dir", required=True)
    parser.add_argument("--view-dir", required=True)
    parser.add_argument("macros", nargs="+")
    args = parser.parse_args()

    failed = False
    for macro in args.macros:
        kit, _ = parse(tokens((Path(args.kit_dir) / (macro + ".lib")).read_text()))
        view, _ = parse(tokens((Path(args.view_dir) / (macro + ".lib")).read_text()))
        kit_stripped, removed = without_power(kit)
        _, left_in_view = without_power(view)
        timing = count_groups(view, "timing")
        difference = first_difference(kit_stripped, view)
        if difference or left_in_view or removed == 0 or timing == 0:
            failed = True
            reason = difference or ("%d power groups left" % left_in_view if left_in_view else
                                    "no power group in the kit's view" if removed == 0 else "no timing group")
            print("memory views: %s FAIL: %s" % (macro, reason))
        else:
            print("memory views: %s pass: %d power groups and attributes removed, %d timing groups equal to the kit's"
                  % (macro, removed, timing))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
