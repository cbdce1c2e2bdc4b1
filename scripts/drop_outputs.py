import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    for port in args.port:
        text = re.sub(r"(\bmodule\s+\w+\s*\([^;]*?)\s*,?\s*\b%s\b(?=\s*[,)])" % port, r"\1", text, count=1)
        text = re.sub(r"^\s*output\s+(\[\d+:\d+\]\s*)?%s\s*;\n" % port, "", text, count=1, flags=re.M)
        # what drove the port's bits now drives a wire of its own
        text = re.sub(r"\b%s\[(\d+)\]" % port, r"%s_left_\1" % port, text)
        text = re.sub(r"(?<![\w\\])%s(?=\s*\))" % port, "%s_left" % port, text)
    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
