"""Dates the committed files by their content, so that make redoes a stage when its inputs' content changes.

A new checkout gives every file the date of the checkout, which is newer than every result in a build folder
kept from an earlier checkout, so make would redo every stage. The Makefile runs this script each time it is
read. For each committed file whose content equals what the record in the build folder holds, the file takes
back the date recorded with it; a file whose content changed keeps its own date, and make redoes what depends
on it. The record is then written again. Without a build folder nothing is recorded.
"""
import hashlib
import json
import os
import subprocess
import sys

RECORD = os.path.join("build", "content_dates.json")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    os.chdir(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    if not os.path.isdir("build"):
        return 0
    listed = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=False)
    if listed.returncode != 0:
        print("content dates: not a git checkout, so file dates stand as they are", file=sys.stderr)
        return 0
    try:
        with open(RECORD) as stream:
            record = json.load(stream)
    except (OSError, ValueError):
        record = {}
    written = {}
    restored = 0
    for path in listed.stdout.decode().split("\0"):
        if not path or os.path.islink(path) or not os.path.isfile(path):
            continue
        content = digest(path)
        status = os.stat(path)
        date = status.st_mtime_ns
        if path in record and record[path][0] == content:
            date = record[path][1]
            if status.st_mtime_ns != date:
                os.utime(path, ns=(status.st_atime_ns, date))
                restored += 1
        written[path] = [content, date]
    temporary = f"{RECORD}.{os.getpid()}"
    with open(temporary, "w") as stream:
        json.dump(written, stream, indent=0, sort_keys=True)
    os.replace(temporary, RECORD)
    if restored:
        print(f"content dates: {restored} files of unchanged content took back their recorded dates", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
