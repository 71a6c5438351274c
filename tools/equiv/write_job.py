import argparse
import os
import re
import string
import sys


def main():
    parser = argparse.ArgumentParser(description="write the equivalence job from its template")
    parser.add_argument("--template", default="tools/equiv/job.yaml")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--netlist", required=True, help="relative to the working folder")
    parser.add_argument("--name", required=True, help="report and log, without suffix")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall budget in seconds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the checker refuses inputs that lie in its working folder or above it
    netlist = os.path.normpath(args.netlist)
    if os.path.isabs(netlist) or netlist.startswith("..") or os.path.dirname(netlist) == "":
        sys.exit(f"error: {args.netlist} must lie in a folder below the working folder")

    # and paths through a symbolic link
    libs = os.path.realpath(os.path.join(args.platform, "lib", "NLDM"))
    if not os.path.isdir(libs):
        sys.exit(f"error: no library folder {libs}")

    with open(args.template) as source:
        template = string.Template(source.read())
    job = template.substitute(
        libs=libs,
        netlist=netlist,
        name=args.name,
        threads=args.threads,
        budget=args.budget,
    )

    for path in re.findall(r"'([^']+\.lib(?:\.gz)?)'", job):
        if not os.path.isfile(path):
            sys.exit(f"error: no library {path}")

    with open(args.out, "w") as target:
        target.write(job)


if __name__ == "__main__":
    main()
