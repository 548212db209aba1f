#!/usr/bin/env python3
"""Write the RTL files, include folders and defines of design.json or of a file list."""
import argparse
import json
import shlex
import sys
from pathlib import Path


def from_design(path):
    design = json.loads(path.read_text())
    defines = design.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return design["files"], design.get("inc") or [], defines


def from_list(path):
    files, includes, defines = [], [], []
    for line in path.read_text().splitlines():
        for word in shlex.split(line, comments=True):
            if word.startswith("+incdir+"):
                includes += [folder for folder in word[8:].split("+") if folder]
            elif word.startswith("+define+"):
                defines += [name for name in word[8:].split("+") if name]
            elif word.startswith("-I"):
                includes.append(word[2:])
            elif word.startswith("-D"):
                defines.append(word[2:])
            elif word.startswith(("-", "+")):
                raise ValueError(f"{path}: option {word} is not understood")
            else:
                files.append(word)
    return files, includes, defines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", type=Path, help="design.json or a file list")
    parser.add_argument("--out", type=Path, required=True, help="output folder")
    arguments = parser.parse_args()

    try:
        read = from_design if arguments.source.suffix == ".json" else from_list
        files, includes, defines = read(arguments.source)
    except (OSError, ValueError, KeyError) as error:
        print(f"rtl_sources: error: {error}", file=sys.stderr)
        return 1
    missing = [name for name in files if not Path(name).is_file()]
    if not files or missing:
        print(f"rtl_sources: error: {arguments.source}: no files, or missing: {' '.join(missing)}", file=sys.stderr)
        return 1

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("".join(f"{name}\n" for name in files))
    (out / "includes.txt").write_text(" ".join(includes) + "\n")
    (out / "defines.txt").write_text(" ".join(defines) + "\n")
    words = [f"+incdir+{folder}" for folder in includes] + [f"+define+{name}" for name in defines] + files
    (out / "sources.f").write_text("".join(f"{word}\n" for word in words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
