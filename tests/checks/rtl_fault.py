#!/usr/bin/env python3
"""Plant a one-line fault in a copy of the RTL, for the self-test of the RTL checks.

usage: rtl_fault.py SOURCE_DIR COPY_DIR FILE LINE [REPLACEMENT]

SOURCE_DIR is copied to COPY_DIR (emptied first). In COPY_DIR/FILE the one line whose
text, without its indentation, equals LINE is removed, or replaced by REPLACEMENT with
the same indentation. The line must occur exactly once, so that a change to it stops
the self-test rather than leaving the check untested.
"""
import pathlib
import shutil
import sys


def main():
    if len(sys.argv) not in (5, 6):
        print(__doc__.strip().splitlines()[2])
        return 2
    source, copy, name, line = sys.argv[1:5]
    replacement = sys.argv[5] if len(sys.argv) == 6 else None
    copy_dir = pathlib.Path(copy)
    if copy_dir.exists():
        shutil.rmtree(copy_dir)
    shutil.copytree(source, copy_dir)
    path = copy_dir / name
    if not path.is_file():
        print(f"rtl_fault: no file {name} in {source}")
        return 1
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, text in enumerate(lines) if text.strip() == line.strip()]
    if len(hits) != 1:
        print(f"rtl_fault: expected one line '{line}' in {name}, found {len(hits)}")
        return 1
    index = hits[0]
    if replacement is None:
        del lines[index]
        print(f"rtl_fault: removed line {index + 1} of {name} in {copy}")
    else:
        indent = lines[index][: len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + replacement.strip() + "\n"
        print(f"rtl_fault: replaced line {index + 1} of {name} in {copy}")
    path.write_text("".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
