import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("sources")
parser.add_argument("output")
parser.add_argument("--append", action="append", default=[], metavar="RUN:TEST")
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def patched(path):
    if path.startswith(("rtl/", "tb/")):
        return f"{arguments.sources}/{path}"
    return path


design["files"] = [patched(path) for path in design["files"]]
bench = design["bench"]
bench["files"] = [patched(path) for path in bench["files"]]
bench["inc"] = [patched(path + "/").rstrip("/") for path in bench["inc"]]

# The bench allows twelve runs, so a new test joins an existing run.
for item in arguments.append:
    run, test = item.split(":")
    entry = f"+test={run}"
    if entry not in bench["plusargs"]:
        raise SystemExit(f"patched_design: no run {entry} to append {test} to")
    bench["plusargs"][bench["plusargs"].index(entry)] = f"{entry},{test}"

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
