import argparse
import os

# Reads the endpoint slacks that the sign-off command's timing step writes for each mode and corner, and prints
# the paths that the closing record names.
parser = argparse.ArgumentParser()
parser.add_argument("signoff_dir")
args = parser.parse_args()


def slacks(mode, corner, side):
    path = os.path.join(args.signoff_dir, "timing", mode, corner, "sta.tsv")
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                rows.append((float(fields[4]) * 1000, fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        raise SystemExit(f"{path}: no {side} slack rows")
    return sorted(rows)


def show(title, rows, count):
    print(title)
    if not rows:
        raise SystemExit(f"{title}: no path")
    for slack, end, start in rows[:count]:
        print(f"  {slack:+8.1f} ps  {start}  ->  {end}")


setup = slacks("func", "SS", "max")
show("five worst setup endpoints, func SS", setup, 5)
show("lane accumulator loop, func SS", [row for row in setup if ".accumulator_" in row[1]], 3)
for arm, index in (("west arm (set 0)", "0"), ("south arm (set 1)", "1")):
    bank = f"u_set{index}_"
    writes = [row for row in setup if f"u_residual_buffer.bank_wdata[{index}]" in row[1]
              or f"u_residual_buffer.bank_addr[{index}]" in row[1]]
    show(f"into the write and address registers of the {arm}, func SS", [row for row in writes if row[1].endswith("/D")], 2)
    show(f"into the SRAMs of the {arm}, func SS", [row for row in setup if bank in row[1] and "u_macro/" in row[1]], 1)
    show(f"out of the SRAMs of the {arm}, func SS", [row for row in setup if bank in row[2] and "u_macro/" in row[2]], 1)
show("read data of both sets into the hub, func SS", [row for row in setup if "u_residual_buffer.rd_data[" in row[1]
                                                      and row[1].endswith("/D")], 2)
show("worst hold, func FF", slacks("func", "FF", "min"), 3)
show("worst hold, shift FF", slacks("shift", "FF", "min"), 1)
