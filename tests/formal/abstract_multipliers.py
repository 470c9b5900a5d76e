#!/usr/bin/env python3
import re
import sys

DEFINITION = re.compile(r"^\(define-fun (\|[^|]+\|) \(\(state \|(\w+)_s\|\)\) \(_ BitVec (\d+)\) \(bvmul (.*)\)\)( ; .*)?$")


def split_operands(text):
    depth = 0
    for index, char in enumerate(text):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == " " and depth == 0:
            return text[:index], text[index + 1:]
    sys.exit(f"cannot split operands of {text}")


# Every product of one width becomes one uninterpreted function, so the solver compares two products by their
# operands alone and never expands a multiplier. Bit-level multiplier pairs stall the solver. The abstraction
# only adds behaviour, so a property proved with it holds for the design.
def main(source, target):
    lines = open(source).read().split("\n")
    widths = set()
    for number, line in enumerate(lines):
        match = DEFINITION.match(line)
        if not match:
            if "bvmul" in line:
                sys.exit(f"product in an unexpected form: {line[:200]}")
            continue
        name, module, width, operands, comment = match.groups()
        left, right = split_operands(operands)
        widths.add(int(width))
        lines[number] = (f"(define-fun {name} ((state |{module}_s|)) (_ BitVec {width}) "
                         f"(product_{width} {left} {right})){comment or ''}")
    first = next(number for number, line in enumerate(lines) if line.startswith("(declare-"))
    declarations = [f"(declare-fun product_{width} ((_ BitVec {width}) (_ BitVec {width})) (_ BitVec {width}))"
                    for width in sorted(widths)]
    lines[first:first] = declarations
    open(target, "w").write("\n".join(lines))
    print(f"{sum(1 for line in lines if '(product_' in line and 'define-fun' in line)} products over "
          f"{len(widths)} widths made uninterpreted")


if __name__ == "__main__":
    main(*sys.argv[1:])
