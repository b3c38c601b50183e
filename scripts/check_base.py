#!/usr/bin/env python3
"""Release base check"""

import argparse
import hashlib
import re
import sys
from pathlib import Path

# Views whose checksums a rebuild repeats; the GDS carries its write time
CHECKED = ("scan netlist", "SPEF, slow", "SPEF, typical", "SPEF, fast")


def fail(message):
    print(f"check-base: FAIL {message}")
    sys.exit(1)


def release_rows(notes, release):
    # find the release's section and its first table
    text = notes.read_text()
    heading = re.search(rf"^Release {re.escape(release)}\n-+\n", text, re.M)
    if not heading:
        fail(f"{notes} has no section 'Release {release}'")
    rest = text[heading.end():]
    following = re.search(r"^Release [0-9.]+\n-+\n", rest, re.M)
    section = rest[:following.start()] if following else rest
    rows = {}
    for row in re.split(r"^   \* - ", section, flags=re.M)[1:]:
        cells = [cell.strip() for cell in re.split(r"^     - ", row, flags=re.M)]
        if len(cells) >= 4:
            rows[cells[0]] = cells
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--notes", type=Path, required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--views", type=Path, required=True)
    args = parser.parse_args()

    rows = release_rows(args.notes, args.release)
    failures = []
    for view in CHECKED:
        if view not in rows:
            fail(f"release {args.release}'s table in {args.notes} has no row '{view}'")
        name = Path(rows[view][1].strip("`")).name
        size = int(rows[view][2].replace(",", ""))
        digest = rows[view][3].strip("`")
        built = args.views / name
        if not built.is_file():
            fail(f"{built} was not built")
        actual = hashlib.sha256(built.read_bytes()).hexdigest()
        actual_size = built.stat().st_size
        same = actual.startswith(digest) and actual_size == size
        print(f"check-base: {view}: {built} {actual_size} bytes, sha256 {actual[:16]}, "
              f"notes {size} bytes, {digest}: {'equal' if same else 'different'}")
        if not same:
            failures.append(f"{view} {built} differs from the release notes")
    if failures:
        fail("; ".join(failures))
    print(f"check-base: PASS release {args.release}'s netlist and SPEF are those of its release notes")


if __name__ == "__main__":
    main()
