#!/usr/bin/env python3
"""No hand-off file names a path of the machine that built it.

hand_off_paths.py FILE...  reads each file whole (text, gzip or binary such as GDS) and reports every absolute
path in it: a '/' that follows no name character and leads a folder name and another '/'. Prints PASS or FAIL,
and the figure hand_off_paths (the number of paths found). A file that can't be read fails.
"""
import gzip
import re
import sys

PATH = re.compile(rb"(?:^|[^A-Za-z0-9_.])(/[A-Za-z0-9_.+-]+/[^\s\"'{}()\[\];,*]*)")


def main(files):
    if not files:
        print("no file to read")
        print("FAIL")
        return 1
    found = 0
    for name in files:
        try:
            with open(name, "rb") as handle:
                data = handle.read()
            if data[:2] == b"\x1f\x8b":
                data = gzip.decompress(data)
        except OSError as error:
            print(f"{name}: {error}")
            print("FAIL")
            return 1
        hits = PATH.findall(data)
        for hit in hits[:5]:
            print(f"{name}: names the path {hit.decode(errors='replace')}")
        if len(hits) > 5:
            print(f"{name}: and {len(hits) - 5} more")
        print(f"{name}: {len(data)} bytes, {len(hits)} paths")
        found += len(hits)
    print(f"FIGURE hand_off_paths {found}")
    print("FAIL" if found else "PASS")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
