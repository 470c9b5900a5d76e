"""Rewrite the reset pins of a timing model as asynchronous pins bounded in delay."""
import argparse
import re
import sys

TEMPLATE = "reset_bound"


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group at %d" % start)


def read_bounds(path):
    bounds = {}
    with open(path) as table:
        for line in table:
            port, transition, rise, fall = line.split()
            bounds.setdefault(port, []).append((float(transition), rise, fall))
    return bounds


def recovery_group(clock, rows, indent):
    index = ",".join("%g" % transition for transition, _, _ in rows)
    lines = ["timing() {", '  related_pin : "%s";' % clock, "  timing_type : recovery_rising;"]
    for side, column in (("rise", 1), ("fall", 2)):
        lines += ["  %s_constraint(%s) {" % (side, TEMPLATE),
                  '    index_1("%s");' % index,
                  '    values("%s");' % ",".join(row[column] for row in rows),
                  "  }"]
    lines.append("}")
    return ("\n" + indent).join(lines)


def rewrite_pin(text, port, rows):
    match = re.search(r'pin\("%s"\)\s*\{' % re.escape(port), text)
    if not match:
        sys.exit("model_resets: no pin %s in the model" % port)
    pin_start, pin_end = match.start(), group_end(text, match.start())
    pin = text[pin_start:pin_end]

    # The writer's clocked checks on the pin give way to one recovery arc against the same clock.
    checks = []
    for timing in re.finditer(r"timing\(\)\s*\{", pin):
        end = group_end(pin, timing.start())
        body = pin[timing.start():end]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if kind and re.match(r"(setup|hold|recovery|removal)_", kind.group(1)):
            clock = re.search(r'related_pin\s*:\s*"([^"]+)"', body).group(1)
            checks.append((timing.start(), end, clock))
    clocks = {clock for _, _, clock in checks}
    if len(clocks) != 1:
        sys.exit("model_resets: %s has checks against %s, expected one clock" % (port, sorted(clocks) or "none"))
    indent = re.search(r"\n([ \t]*)timing\(\)", pin).group(1)
    kept = pin
    for start, end, _ in reversed(checks):
        kept = kept[:start] + kept[end:]
    kept = re.sub(r"\n[ \t]*\n", "\n", kept)
    closing = kept.rstrip().rfind("}")
    kept = kept[:closing].rstrip() + "\n" + indent + recovery_group(clocks.pop(), rows, indent) + "\n" + \
        indent[:-2] + "}"
    return text[:pin_start] + kept + text[pin_end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("bounds")
    parser.add_argument("out")
    args = parser.parse_args()
    with open(args.model) as model:
        text = model.read()
    bounds = read_bounds(args.bounds)

    transitions = {tuple(row[0] for row in rows) for rows in bounds.values()}
    if len(transitions) != 1:
        sys.exit("model_resets: the reset ports are tabled at different transitions")
    template = "lu_table_template(%s) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"%s\");\n  }\n  " % (
        TEMPLATE, ",".join("%g" % value for value in transitions.pop()))
    first = text.index("lu_table_template(")
    text = text[:first] + template + text[first:]

    for port, rows in bounds.items():
        text = rewrite_pin(text, port, rows)
    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
