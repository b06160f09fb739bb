#!/usr/bin/env python3
# Timing model arcs by corner
import argparse
import os
import re
import sys


# Return the text inside the braces of the group that starts at start
def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[text.index("{", start) + 1:position]
    raise ValueError("unbalanced braces")


# List the groups of one kind with their names
def groups(text, kind):
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        yield match.group(1).strip('" '), group_body(text, match.start())


# Read a quoted list of numbers
def numbers(text, name):
    match = re.search(r'\b%s\s*\(\s*"([^"]*)"' % name, text)
    return [float(value) for value in match.group(1).split(",")] if match else None


# Look a table up at a load, straight between its points
def table_value(body, load):
    values = numbers(body, "values")
    index = numbers(body, "index_1")
    if values is None:
        raise ValueError("a table without values")
    if index is None or len(values) == 1:
        return values[0]
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


# Find one table of a pin's arc and the pin it is related to
def arc(pins, pin, timing_type, table, load):
    if pin not in pins:
        raise ValueError("no pin %s" % pin)
    for _, timing in groups(pins[pin], "timing"):
        if re.search(r"\btiming_type\s*:\s*%s\s*;" % timing_type, timing):
            related = re.search(r'\brelated_pin\s*:\s*"([^"]+)"', timing).group(1)
            for _, body in groups(timing, table):
                return related, table_value(body, load)
    raise ValueError("no %s %s arc at pin %s" % (timing_type, table, pin))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", action="append", required=True, help="an output pin, repeated")
    parser.add_argument("--input", action="append", required=True, help="an input pin, repeated")
    parser.add_argument("--load", type=float, default=0.01, help="output load in pF")
    parser.add_argument("libraries", nargs="+", help="slowest corner first")
    arguments = parser.parse_args()
    if len(arguments.libraries) < 2:
        parser.error("give at least two corners to compare")

    # Read the models
    texts = []
    for path in arguments.libraries:
        with open(path) as handle:
            texts.append(handle.read())
    pins = [{name: body for name, body in groups(text, "pin")} for text in texts]
    names = [re.search(r"library\s*\(\s*\"?([^\")]+)", text).group(1) for text in texts]
    shared = len(os.path.commonprefix(names)) if len(names) > 1 else 0
    corners = [name[shared:] for name in names]

    # Collect the arcs
    rows = []
    for pin in arguments.output:
        for table in ("cell_rise", "cell_fall"):
            found = [arc(library, pin, "rising_edge", table, arguments.load) for library in pins]
            label = "%s to %s %s" % (found[0][0], pin, table.split("_")[1])
            rows.append(("output", label, [value for _, value in found]))
    for pin in arguments.input:
        for timing_type in ("setup_rising", "hold_rising"):
            found = [arc(library, pin, timing_type, "rise_constraint", arguments.load) for library in pins]
            label = "%s %s to %s" % (pin, timing_type.split("_")[0], found[0][0])
            rows.append(("input", label, [value for _, value in found]))

    # Print them side by side
    width = max(len(label) for _, label, _ in rows)
    print("views: %-*s %s" % (width, "arc (ns, outputs at %g pF)" % arguments.load,
                              " ".join("%16s" % corner for corner in corners)))
    for _, label, values in rows:
        print("views: %-*s %s" % (width, label, " ".join("%16.3f" % value for value in values)))

    # Check that clock-to-output falls from the slowest corner to the fastest
    failures = [label for kind, label, values in rows
                if kind == "output" and not all(later < earlier for earlier, later in zip(values, values[1:]))]
    for label in failures:
        print("views: %s does not fall from one corner to the next" % label)
    if failures:
        return 1
    print("views: clock-to-output falls from %s to %s on every arc shown" % (names[0], names[-1]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
