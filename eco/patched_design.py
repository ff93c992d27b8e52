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

# The bench allows twelve runs, so a new test joins an existing run, after
# any test that an earlier release appended to it.
for item in arguments.append:
    run, test = item.split(":")
    found = [index for index, entry in enumerate(bench["plusargs"]) if entry.split()[0].split(",")[0] == f"+test={run}"]
    if len(found) != 1:
        raise SystemExit(f"patched_design: no single run +test={run} to append {test} to")
    words = bench["plusargs"][found[0]].split(" ", 1)
    words[0] = f"{words[0]},{test}"
    bench["plusargs"][found[0]] = " ".join(words)

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
