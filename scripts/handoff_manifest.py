#!/usr/bin/env python3
"""Writes the manifest of a hand-off set, and holds a set to its manifest so that it cannot mix two releases."""
import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

MANIFEST = "manifest.tsv"
FIELDS = ("release", "cell", "commit")
HEADING = "path\tsize\tsha256"
CHUNK = 1 << 20


class ManifestError(Exception):
    pass


def view_names(folder):
    """Every file of the set but the manifest and the logs, by its path in the set."""
    names = []
    for path in folder.rglob("*"):
        name = path.relative_to(folder).as_posix()
        if (path.is_file() or path.is_symlink()) and name != MANIFEST and path.suffix != ".log":
            names.append(name)
    return sorted(names)


def digest(path):
    sha = hashlib.sha256()
    size = 0
    try:
        with open(path, "rb") as handle:
            while block := handle.read(CHUNK):
                sha.update(block)
                size += len(block)
    except OSError as error:
        raise ManifestError(f"cannot read {path} ({error.strerror})")
    return size, sha.hexdigest()


def head_commit():
    try:
        result = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    except OSError as error:
        raise ManifestError(f"no commit, git did not run ({error.strerror}), give --commit")
    if result.returncode != 0:
        reason = (result.stderr.strip().splitlines() or ["no output"])[0]
        raise ManifestError(f"no commit from git rev-parse HEAD ({reason}), give --commit")
    return result.stdout.strip()


def read_manifest(path):
    try:
        lines = path.read_text(encoding="utf-8").splitlines()
    except FileNotFoundError:
        raise ManifestError(f"no manifest {path}")
    except (OSError, UnicodeDecodeError) as error:
        raise ManifestError(f"cannot read manifest {path} ({error})")

    manifest = {"files": {}}
    for number, field in enumerate(FIELDS):
        words = lines[number].split("\t") if number < len(lines) else []
        if len(words) != 2 or words[0] != field or not words[1]:
            raise ManifestError(f"{path}: line {number + 1} should give the {field}")
        manifest[field] = words[1]
    if len(lines) <= len(FIELDS) or lines[len(FIELDS)] != HEADING:
        raise ManifestError(f"{path}: line {len(FIELDS) + 1} should be the heading {HEADING!r}")

    for number, line in enumerate(lines[len(FIELDS) + 1:], len(FIELDS) + 2):
        words = line.split("\t")
        if len(words) != 3 or not words[1].isdigit() or len(words[2]) != 64:
            raise ManifestError(f"{path}: line {number} is not a path, a size and a sha256")
        if words[0] in manifest["files"]:
            raise ManifestError(f"{path}: line {number} lists {words[0]} again")
        manifest["files"][words[0]] = (int(words[1]), words[2])
    if not manifest["files"]:
        raise ManifestError(f"{path}: lists no views")
    return manifest


def write(arguments):
    folder = arguments.set
    for value in (arguments.release, arguments.cell, arguments.commit or ""):
        if any(character in value for character in "\t\r\n"):
            raise ManifestError(f"{value!r} cannot go in a manifest line")
    if not folder.is_dir():
        raise ManifestError(f"no set folder {folder}")
    commit = arguments.commit or head_commit()
    partial = folder / (MANIFEST + ".partial")
    partial.unlink(missing_ok=True)

    rows = []
    for name in view_names(folder):
        size, sha = digest(folder / name)
        rows.append(f"{name}\t{size}\t{sha}")
    if not rows:
        raise ManifestError(f"{folder} holds no views")

    values = {"release": arguments.release, "cell": arguments.cell, "commit": commit}
    lines = [f"{field}\t{values[field]}" for field in FIELDS] + [HEADING] + rows
    target = folder / MANIFEST
    partial.write_text("\n".join(lines) + "\n", encoding="utf-8")
    partial.replace(target)
    print(f"handoff_manifest: {target} lists {len(rows)} views of {arguments.cell}, release {arguments.release}, "
          f"commit {commit}")
    return 0


def release_of(sha, other):
    """Where the other release's manifest lists a file with this checksum."""
    if other is None:
        return ""
    names = [name for name, (_, listed) in other["files"].items() if listed == sha]
    return f" and is release {other['release']}'s {names[0]}" if names else ""


def check(arguments):
    folder = arguments.set
    if not folder.is_dir():
        raise ManifestError(f"no set folder {folder}")
    manifest = read_manifest(folder / MANIFEST)
    other = None
    if arguments.other_manifest:
        try:
            other = read_manifest(arguments.other_manifest)
        except ManifestError as error:
            raise ManifestError(f"--other-manifest: {error}")

    problems = []
    if manifest["release"] != arguments.release:
        problems.append(f"{MANIFEST} is release {manifest['release']}'s, not release {arguments.release}'s")
    if manifest["cell"] != arguments.cell:
        problems.append(f"{MANIFEST} names the cell {manifest['cell']}, not {arguments.cell}")

    for name, (size, sha) in manifest["files"].items():
        path = folder / name
        if not path.exists():
            problems.append(f"{name} is listed but missing")
            continue
        try:
            found_size, found_sha = digest(path)
        except ManifestError as error:
            problems.append(str(error))
            continue
        if found_sha != sha:
            sizes = f"size {found_size}, listed {size}" if found_size != size else f"same size {size}"
            problems.append(f"{name} differs from the manifest{release_of(found_sha, other)} ({sizes})")

    for name in view_names(folder):
        if name not in manifest["files"]:
            try:
                owner = release_of(digest(folder / name)[1], other)
            except ManifestError:
                owner = ""
            problems.append(f"{name} is in the set but not in the manifest{owner}")

    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"handoff_manifest: {folder} against release {arguments.release} of {arguments.cell}, "
              f"{len(problems)} problem(s)")
        return 1
    print(f"PASS  handoff_manifest: {len(manifest['files'])} views of {arguments.cell} in {folder} as release "
          f"{arguments.release}'s manifest lists them (commit {manifest['commit']})")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, action in (("write", "writes SET/" + MANIFEST), ("check", "holds SET to SET/" + MANIFEST)):
        command = commands.add_parser(name, help=action)
        command.add_argument("set", type=Path, help="folder of the hand-off set")
        command.add_argument("--release", required=True)
        command.add_argument("--cell", required=True, help="the cell name of the set")
    commands.choices["write"].add_argument("--commit", help="instead of git rev-parse HEAD")
    commands.choices["check"].add_argument("--other-manifest", type=Path,
                                           help="another release's manifest, to name its views")
    arguments = parser.parse_args()

    try:
        return write(arguments) if arguments.command == "write" else check(arguments)
    except ManifestError as error:
        print(f"FAIL  {error}")
        print(f"handoff_manifest: {arguments.command} {arguments.set} failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
