#!/usr/bin/env python3
"""Print a file list with some sources replaced.

Each source given after the list takes the place of the listed rtl/ file of
the same name; a source whose name the list lacks goes in just before the
first listed rtl/ file, so that it is compiled ahead of the modules that
instantiate it. Used for release 1.3, whose changed sources stand in
releases/1.3/rtl beside release 1.2's in rtl/.
"""

import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("file_list")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()
    with open(args.file_list) as handle:
        entries = [line.strip() for line in handle if line.strip()]
    by_name = {os.path.basename(source): source for source in args.sources}
    if len(by_name) != len(args.sources):
        sys.exit("file_list.py: two sources share a name")
    listed = {os.path.basename(entry) for entry in entries if entry.startswith("rtl/")}
    new = [source for name, source in sorted(by_name.items()) if name not in listed]
    first_rtl = next((i for i, entry in enumerate(entries) if entry.startswith("rtl/")), None)
    if first_rtl is None:
        sys.exit(f"file_list.py: {args.file_list} lists no rtl/ file")
    out = []
    for i, entry in enumerate(entries):
        if i == first_rtl:
            out.extend(new)
        name = os.path.basename(entry)
        if entry.startswith("rtl/") and name in by_name:
            out.append(by_name[name])
        else:
            out.append(entry)
    for source in args.sources:
        if not os.path.isfile(source):
            sys.exit(f"file_list.py: no file {source}")
    print("\n".join(out))


if __name__ == "__main__":
    main()
