import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder of the patched copy, as seen from the repository root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    root = args.source.rstrip("/") + "/"
    design = json.load(open(root + "design.json"))
    design["files"] = [root + name for name in design["files"]]
    design["inc"] = [root + name for name in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [root + name for name in bench.get(key, [])]
    design["spec"] = root + design["spec"]
    design["model"] = root + design["model"]
    design["flow"]["sdc"] = [root + name for name in design["flow"]["sdc"]]
    with open(args.output, "w") as output:
        json.dump(design, output, indent=2)
        output.write("\n")


if __name__ == "__main__":
    main()
