#!/usr/bin/env python3
import argparse
import re
import sys

WINDOWS = (("full", "full_start_ns", "full_end_ns"), ("idle", "idle_start_ns", "idle_end_ns"))
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
MARGIN_NS = 30.0


def fail(message):
    sys.exit(f"power windows: {message}")


def read_figures(log_path):
    figures = {}
    passed = False
    with open(log_path, errors="replace") as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (\S+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if line.strip() == "BENCH PASS":
                passed = True
            if line.startswith("BENCH FAIL"):
                fail(f"the workload failed: {line.strip()}")
    if not passed:
        fail(f"no BENCH PASS in {log_path}")
    for _, start, end in WINDOWS:
        for name in (start, end):
            if name not in figures:
                fail(f"{log_path} gives no FIGURE {name}")
        if figures[end] <= figures[start]:
            fail(f"{start} {figures[start]} is not before {end} {figures[end]}")
    return figures


# the netlist's run can place its windows a few cycles away from the RTL's, so each dumped window is wider
# by a margin that keeps the two apart
def plusargs(args):
    figures = read_figures(args.log)
    margin = min(MARGIN_NS, (figures["idle_start_ns"] - figures["full_end_ns"]) / 2 - 1)
    if margin <= 0:
        fail("the full and idle windows leave no room for a margin between them")
    widened = {}
    for _, start, end in WINDOWS:
        widened[start] = max(0.0, figures[start] - margin)
        widened[end] = figures[end] + margin
    print(" ".join(f"+{name}={widened[name]:.1f}" for _, start, end in WINDOWS for name in (start, end)))


# the dump holds one section a window, from a $dumpon with the values at its start up to a $dumpoff
def split(args):
    figures = read_figures(args.log)
    with open(args.vcd, "rb") as vcd:
        text = vcd.read()

    header_end = text.find(b"$enddefinitions")
    if header_end < 0:
        fail(f"{args.vcd} has no $enddefinitions")
    header_end = text.index(b"\n", header_end) + 1
    header = text[:header_end]
    match = re.search(rb"\$timescale\s+(\d+)\s*(fs|ps|ns|us)", header)
    if not match:
        fail(f"{args.vcd} has no timescale")
    scale_ps = int(match.group(1)) * UNITS_PS[match.group(2).decode()]

    sections = []
    for match in re.finditer(rb"^\$dumpon\b", text, re.M):
        on = match.start()
        off = text.find(b"$dumpoff", on)
        if off < 0:
            fail(f"a window in {args.vcd} is never closed")
        before = text.rfind(b"\n#", 0, on)
        last = text.rfind(b"\n#", on, off)
        start = int(text[before + 2:text.index(b"\n", before + 1)])
        end = int(text[last + 2:text.index(b"\n", last + 1)])
        sections.append((start, end, on, last))

    outputs = {"full": args.full, "idle": args.idle}
    for name, start_name, end_name in WINDOWS:
        wanted_start = round(figures[start_name] * 1000 / scale_ps)
        wanted_end = round(figures[end_name] * 1000 / scale_ps)
        found = [s for s in sections if s[0] <= wanted_start and s[1] >= wanted_end]
        if not found:
            fail(f"{args.vcd} has no dumped window that holds {start_name} {figures[start_name]} to {end_name} {figures[end_name]}")
        start, end, on, last = found[0]

        # values at the section's start, then every change up to the window's start
        values_end = text.index(b"$end", on)
        values = {}
        for line in text[text.index(b"\n", on) + 1:values_end].splitlines():
            if line.strip():
                values[value_code(line)] = line
        position = text.index(b"\n", values_end) + 1
        time = start
        while position <= last:
            line_end = text.index(b"\n", position)
            line = text[position:line_end]
            if line.startswith(b"#"):
                time = int(line[1:])
                if time >= wanted_start:
                    break
            elif line.strip() and not line.startswith(b"$"):
                values[value_code(line)] = line
            position = line_end + 1
        changes = text[position:last + 1]
        changes = re.sub(rb"^#(\d+)", lambda m: b"#%d" % (int(m.group(1)) - wanted_start), changes, flags=re.M)
        for match in re.finditer(rb"^#(\d+)\n", changes, re.M):
            if int(match.group(1)) > wanted_end - wanted_start:
                changes = changes[:match.start()]
                break
        with open(outputs[name], "wb") as out:
            out.write(header)
            out.write(b"#0\n$dumpvars\n")
            out.write(b"\n".join(values.values()) + b"\n")
            out.write(b"$end\n")
            out.write(changes)
            out.write(b"#%d\n" % (wanted_end - wanted_start))
        print(f"power windows: {name} from {wanted_start * scale_ps / 1000:.1f} to {wanted_end * scale_ps / 1000:.1f} ns, "
              f"cut from the dump of {start * scale_ps / 1000:.1f} to {end * scale_ps / 1000:.1f} ns")


# the signal that a value change line sets: the code after a scalar's value, or after a vector's space
def value_code(line):
    if line[:1] in (b"b", b"B", b"r", b"R"):
        return line.split()[1]
    return line[1:].strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--plusargs", action="store_true")
    parser.add_argument("--vcd")
    parser.add_argument("--full")
    parser.add_argument("--idle")
    args = parser.parse_args()
    if args.plusargs:
        plusargs(args)
    elif args.vcd and args.full and args.idle:
        split(args)
    else:
        fail("give --plusargs, or --vcd, --full and --idle")


if __name__ == "__main__":
    main()
