#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

# VIEW SET
# The hand-off files of one revision, as make views writes them
VIEW_FILES = [
    "asmrx.gds", "asmrx.lef", "asmrx.v", "asmrx.pins",
    "asmrx_slow.spef", "asmrx_typ.spef", "asmrx_fast.spef",
    "asmrx_slow.lib", "asmrx_typ.lib", "asmrx_fast.lib",
    "asmrx_shift_slow.lib", "asmrx_shift_typ.lib", "asmrx_shift_fast.lib",
    "asmrx_func.sdc", "asmrx_func_144.sdc", "asmrx_shift.sdc",
]
# The shift models joined the views after release 1.4, so a manifest may
# lack them; every other file must have an entry.
LATER_FILES = {"asmrx_shift_slow.lib", "asmrx_shift_typ.lib", "asmrx_shift_fast.lib"}

TEXT_METHOD = "sha256"
LAYOUT_METHOD = "layout-sha256"


def method_of(name):
    return LAYOUT_METHOD if name.endswith(".gds") else TEXT_METHOD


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


# LAYOUT DIGEST
# The digest reads the layout as text in a fixed order: cells by name, their
# layers by number, the shapes and instances of each sorted. Property ids and
# cell indices are numbered by the reader, so properties are written by value
# and instances by the name of their cell. Time stamps and the library name
# are left out.
def shape_text(shape):
    if shape.is_box():
        return f"box {shape.box}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_polygon() or shape.is_simple_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_text():
        text = shape.text
        return f"text {text} size={text.size} font={text.font} halign={text.halign} valign={text.valign}"
    if shape.is_edge():
        return f"edge {shape.edge}"
    if shape.is_edge_pair():
        return f"edge_pair {shape.edge_pair}"
    if shape.is_point():
        return f"point {shape.point}"
    raise ValueError(f"shape of unknown kind: {shape}")


def instance_text(instance, cell_names):
    index, _, placement = str(instance.cell_inst).partition(" ")
    return f"instance {cell_names[index]} {placement}"


def layout_digest(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    hasher = hashlib.sha256()
    hasher.update(f"dbu {layout.dbu:.9g}\n".encode())

    def with_properties(text, prop_id):
        if not prop_id:
            return text
        pairs = sorted((repr(key), repr(value)) for key, value in layout.properties(prop_id))
        return text + " properties " + " ".join(f"{key}={value}" for key, value in pairs)

    cell_names = {f"#{cell.cell_index()}": cell.name for cell in layout.each_cell()}
    if len(set(cell_names.values())) != len(cell_names):
        raise ValueError("two cells of one name")
    layers = sorted(layout.layer_indexes(), key=lambda index: (
        layout.get_info(index).layer, layout.get_info(index).datatype, layout.get_info(index).name))

    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        hasher.update(with_properties(f"cell {cell.name}", cell.prop_id).encode() + b"\n")
        for index in layers:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            lines = sorted(with_properties(shape_text(shape), shape.prop_id) for shape in shapes.each())
            hasher.update(f"layer {layout.get_info(index)}\n".encode())
            hasher.update("\n".join(lines).encode() + b"\n")
        lines = sorted(with_properties(instance_text(instance, cell_names), instance.prop_id)
                       for instance in cell.each_inst())
        hasher.update("\n".join(lines).encode() + b"\n")

    return hasher.hexdigest()


def file_digest(path):
    return layout_digest(path) if path.name.endswith(".gds") else digest(path)


# Digests of one folder by file name, None for a missing file
def folder_digests(folder):
    return {name: file_digest(Path(folder) / name) if (Path(folder) / name).is_file() else None
            for name in VIEW_FILES}


# MANIFEST
# One line per revision and file: revision, file, method, digest.
MANIFEST_LINE = re.compile(r"^(\S+) (\S+) (\S+) ([0-9a-f]{64})$")


def read_manifest(path):
    entries = {}
    problems = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = MANIFEST_LINE.match(line)
        if not match:
            problems.append(f"UNPARSED {path}:{number}: {line}")
            continue
        revision, name, method, value = match.groups()
        if name not in VIEW_FILES:
            problems.append(f"UNPARSED {path}:{number}: {name} is not a view file")
        elif method != method_of(name):
            problems.append(f"UNPARSED {path}:{number}: {name} needs method {method_of(name)}, not {method}")
        elif name in entries.setdefault(revision, {}):
            problems.append(f"UNPARSED {path}:{number}: second entry for {revision} {name}")
        else:
            entries[revision][name] = value
    return entries, problems


def revision_folder(text):
    revision, separator, folder = text.partition("=")
    if not separator or not revision or not folder:
        raise argparse.ArgumentTypeError(f"expected REVISION=FOLDER, got {text}")
    return revision, folder


def digests_of(pairs, jobs):
    with ProcessPoolExecutor(max_workers=max(1, min(jobs, len(pairs)))) as pool:
        return list(pool.map(folder_digests, [folder for _, folder in pairs]))


def write_manifest(path, pairs, jobs):
    for revision, folder in pairs:
        missing = [name for name in VIEW_FILES if not (Path(folder) / name).is_file()]
        if missing:
            print(f"MISSING in {folder}: {', '.join(missing)}")
            return 1

    command = " ".join(["python3", "scripts/compare_views.py", "--write-manifest", path] +
                       [f"{revision}={folder}" for revision, folder in pairs])
    lines = ["# Generated by scripts/compare_views.py, do not edit. Written with a Python",
             "# that has the klayout module, by:",
             f"# {command}"]
    for (revision, folder), digests in zip(pairs, digests_of(pairs, jobs)):
        for name in VIEW_FILES:
            lines.append(f"{revision} {name} {method_of(name)} {digests[name]}")
    Path(path).write_text("\n".join(lines) + "\n")
    print(f"compare-views: {len(pairs)} revisions of {len(VIEW_FILES)} files written to {path}")
    return 0


def check_manifest(path, pairs, jobs):
    entries, problems = read_manifest(path)
    for problem in problems:
        print(problem)
    unknown = [revision for revision, _ in pairs if revision not in entries]
    for revision in unknown:
        print(f"MISSING revision {revision} in {path}")
    if problems or unknown:
        print(f"compare-views: {path} cannot be used")
        return 1

    failed = 0
    for (revision, folder), digests in zip(pairs, digests_of(pairs, jobs)):
        print(f"=== {folder} against {revision} in {path}")
        differing = 0
        compared = [name for name in VIEW_FILES if name in entries[revision] or name not in LATER_FILES]
        for name in VIEW_FILES:
            if name not in compared:
                print(f"NOT IN MANIFEST {name}: not compared")
                continue
            expected = entries[revision].get(name)
            found = digests[name]
            how = "layout sha256" if method_of(name) == LAYOUT_METHOD else "sha256"
            if expected is None or found is None:
                print(f"MISSING {name}: {path if expected is None else Path(folder) / name}")
                differing += 1
            elif found == expected:
                print(f"same {name} ({how} {found[:12]})")
            else:
                print(f"DIFFERS {name} ({how} {found[:12]}, manifest {expected[:12]})")
                differing += 1
        print(f"compare-views: {len(compared) - differing} of {len(compared)} files "
              f"of {folder} the same as {revision}")
        failed += differing > 0
    return 1 if failed else 0


def compare_folders(before_folder, after_folder):
    differing = 0
    for name in VIEW_FILES:
        before = Path(before_folder) / name
        after = Path(after_folder) / name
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


def main():
    parser = argparse.ArgumentParser(
        description="Compare hand-off views: two folders, or folders against a manifest",
        epilog="Two folders: BEFORE AFTER. With --manifest or --write-manifest: REVISION=FOLDER ...")
    parser.add_argument("folders", nargs="+")
    modes = parser.add_mutually_exclusive_group()
    modes.add_argument("--manifest", help="compare each REVISION=FOLDER with that revision's entries")
    modes.add_argument("--write-manifest", help="write the digests of each REVISION=FOLDER")
    parser.add_argument("--jobs", type=int, default=1, help="folders digested at once")
    arguments = parser.parse_args()

    if not arguments.manifest and not arguments.write_manifest:
        if len(arguments.folders) != 2:
            parser.error("two folders are compared, BEFORE and AFTER")
        return compare_folders(*arguments.folders)

    try:
        pairs = [revision_folder(text) for text in arguments.folders]
    except argparse.ArgumentTypeError as error:
        parser.error(str(error))
    if arguments.write_manifest:
        if len({revision for revision, _ in pairs}) != len(pairs):
            parser.error("each revision is named once")
        return write_manifest(arguments.write_manifest, pairs, arguments.jobs)
    return check_manifest(arguments.manifest, pairs, arguments.jobs)


if __name__ == "__main__":
    sys.exit(main())
