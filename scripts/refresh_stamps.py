#!/usr/bin/env python3
# Rewrite each source stamp whose file's checksum has changed, and drop the
# stamps of files that are gone. make runs this once as it reads the Makefile,
# so that a stage is redone when a source's content changes, not its date.
import hashlib
import pathlib
import sys

root = pathlib.Path(sys.argv[1])
for stamp in sorted(root.rglob("*.md5")):
    source = pathlib.Path(str(stamp.relative_to(root))[: -len(".md5")])
    if not source.is_file():
        stamp.unlink()
        continue
    line = f"{hashlib.md5(source.read_bytes()).hexdigest()}  {source}\n"
    if stamp.read_text() != line:
        stamp.write_text(line)
