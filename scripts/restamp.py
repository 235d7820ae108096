#!/usr/bin/env python3
"""Give each tracked file the time of the last commit that changed it.

A new checkout dates every file at the checkout, so make would take a kept build folder as
out of date everywhere. After this script a stage's result is newer than its committed inputs
unless one of them changed in a commit made after the stage ran, so make redoes the stages
whose inputs' content changed. Files with uncommitted changes keep their own time.
"""
import os
import subprocess
import sys


def main():
    root = subprocess.run(["git", "rev-parse", "--show-toplevel"], check=True,
                          capture_output=True, text=True).stdout.strip()
    os.chdir(root)
    tracked = set(subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True,
                                 text=True).stdout.split("\0")) - {""}
    changed = set(subprocess.run(["git", "diff", "--name-only", "-z", "HEAD"], check=True,
                                 capture_output=True, text=True).stdout.split("\0")) - {""}
    log = subprocess.run(["git", "log", "--format=@%ct", "--name-only", "-z", "--no-renames"],
                         check=True, capture_output=True, text=True).stdout
    stamp, times = None, {}
    for field in log.replace("\n", "\0").split("\0"):
        if field.startswith("@") and field[1:].isdigit():
            stamp = int(field[1:])
        elif field and field not in times:
            times[field] = stamp
    missing = sorted(path for path in tracked if path not in times)
    if missing:
        print(f"restamp: no commit found for {len(missing)} tracked files, e.g. {missing[0]}")
        return 1
    count = 0
    for path in sorted(tracked - changed):
        if os.path.lexists(path) and not os.path.islink(path):
            os.utime(path, (times[path], times[path]))
            count += 1
    print(f"restamp: {count} files dated by their last commit, {len(tracked & changed)} with "
          "uncommitted changes left as they are")
    return 0


if __name__ == "__main__":
    sys.exit(main())
