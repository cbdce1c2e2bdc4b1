import argparse
import json


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def mapping(pairs):
    return "{" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=6)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    top = design["top"]
    clocks = [clock["port"] for clock in design["clocks"]]
    resets = [design["reset"]] + design.get("more_resets", [])
    reset_levels = [(reset["port"], 0 if reset["active"] == "low" else 1) for reset in resets]
    constants = [constant.split("=") for constant in args.constant]
    boxes = args.reference + ".boxes"

    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, boxes])}",
        f"  - {quoted([args.netlist, boxes])}",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(args.lib)}",
        # registers are free, compared once both designs have been through reset
        "mode: reset",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"reset: {mapping(reset_levels)}",
        # the reset passes two synchronizer flops before it reaches the registers, and some registers
        # load from reset registers; fewer than six ticks leave some of them unset
        f"reset_cycles: {args.reset_cycles}",
        # the clocks are asynchronous, so crossings and glitches are left to timing and review
        "control_rule: off",
        # inferred clock gates stand for the enables of the reference
        "clock_gates: as_enables",
        f"hints: {quoted([args.hints])}",
        "report_json: report.json",
        "log_file: equiv.log",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    if constants:
        lines.append(f"constants: {mapping(constants)}")
    with open(args.output, "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
