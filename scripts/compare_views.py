#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

# VIEW SET
# The hand-off files of one revision, as make views writes them
VIEW_FILES = [
    "asmrx.gds", "asmrx.lef", "asmrx.v", "asmrx.pins",
    "asmrx_slow.spef", "asmrx_typ.spef", "asmrx_fast.spef",
    "asmrx_slow.lib", "asmrx_typ.lib", "asmrx_fast.lib",
    "asmrx_func.sdc", "asmrx_func_144.sdc", "asmrx_shift.sdc",
]


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# GDS stores the time of writing in every structure, so two streams of one
# layout differ in bytes. Their shapes, cells and properties are compared.
def same_layout(before, after):
    import klayout.db as db

    layouts = []
    for path in (before, after):
        layout = db.Layout()
        layout.read(str(path))
        layouts.append(layout)
    return db.LayoutDiff().compare(layouts[0], layouts[1], 0)


def main():
    parser = argparse.ArgumentParser(description="Compare two folders of hand-off views")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    differing = 0
    for name in VIEW_FILES:
        before = Path(arguments.before) / name
        after = Path(arguments.after) / name
        missing = [str(path) for path in (before, after) if not path.is_file()]
        if missing:
            print(f"MISSING {name}: {', '.join(missing)}")
            differing += 1
            continue
        if name.endswith(".gds"):
            equal = same_layout(before, after)
            how = "layout content"
        else:
            equal = digest(before) == digest(after)
            how = f"sha256 {digest(before)[:12]}" if equal else "sha256"
        print(f"{'same' if equal else 'DIFFERS'} {name} ({how})")
        differing += not equal

    print(f"compare-views: {len(VIEW_FILES) - differing} of {len(VIEW_FILES)} files the same")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
