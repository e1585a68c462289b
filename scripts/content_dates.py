#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# content_dates.py
# Dates of committed files that follow their content
# ----------------------------------------------------------------------------
#
# usage: content_dates.py MANIFEST
#
# make and the stock flow rebuild a result when one of its inputs has a
# later date. A new checkout over a kept build folder gives every file a new
# date, so they would rebuild everything; a file put back to older content
# would rebuild nothing. This script, run from the project's root, keeps a
# manifest of each committed file's content hash and the date at which the
# build first saw that content. A file whose content matches its entry gets
# that date back; a file with new content keeps its own date and becomes the
# entry. Results built after a content was first seen are then newer than
# it, and make rebuilds exactly what a content change reaches.
#
# The manifest lives in the build folder (MANIFEST), one line a file:
# hash, date in nanoseconds and path, separated by tabs. A line that can't
# be read stops the script with an error, since a guessed date could leave
# a stale result in place.

import hashlib
import os
import subprocess
import sys


def committed_files():
    """Paths that git tracks, or every file outside build/ and .git/."""
    try:
        listing = subprocess.run(["git", "ls-files", "-z"], check=True,
                                 capture_output=True).stdout
        return [p for p in listing.decode().split("\0") if p]
    except (OSError, subprocess.CalledProcessError):
        paths = []
        for top, dirs, files in os.walk("."):
            dirs[:] = [d for d in dirs if not (top == "." and d in ("build", ".git"))]
            paths += [os.path.relpath(os.path.join(top, f)) for f in files]
        return sorted(paths)


def read_manifest(path):
    entries = {}
    if not os.path.exists(path):
        return entries
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or len(fields[0]) != 64 or not fields[1].isdigit():
                sys.exit(f"content_dates: {path}:{number}: unreadable line {line.rstrip()!r}")
            entries[fields[2]] = (fields[0], int(fields[1]))
    return entries


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: content_dates.py MANIFEST")
    manifest = sys.argv[1]
    entries = read_manifest(manifest)
    restored = recorded = 0
    for path in committed_files():
        if os.path.islink(path) or not os.path.isfile(path):
            continue
        with open(path, "rb") as stream:
            digest = hashlib.sha256(stream.read()).hexdigest()
        status = os.stat(path)
        entry = entries.get(path)
        if entry and entry[0] == digest:
            if status.st_mtime_ns != entry[1]:
                os.utime(path, ns=(status.st_atime_ns, entry[1]))
                restored += 1
        else:
            entries[path] = (digest, status.st_mtime_ns)
            recorded += 1
    os.makedirs(os.path.dirname(manifest) or ".", exist_ok=True)
    temporary = manifest + ".new"
    with open(temporary, "w") as stream:
        for path in sorted(entries):
            digest, date = entries[path]
            stream.write(f"{digest}\t{date}\t{path}\n")
    os.replace(temporary, manifest)
    print(f"content dates: {restored} files given back the date of their content, "
          f"{recorded} new contents recorded")


if __name__ == "__main__":
    main()
