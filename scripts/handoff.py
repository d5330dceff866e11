import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

MANIFEST = "MANIFEST"
FILE_LINE = re.compile(r"^([0-9a-f]{64}) (\d+) (\S.*)$")


def fail(reason):
    print(f"handoff: FAIL, {reason}")
    sys.exit(1)


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def files_in(folder):
    return sorted(path.relative_to(folder).as_posix() for path in folder.rglob("*")
                  if path.is_file() and path.relative_to(folder).as_posix() != MANIFEST)


def git(repo, *arguments):
    result = subprocess.run(["git", "-C", repo, *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)} in {repo} ended with {result.returncode}: {result.stderr.strip()}")
    return result.stdout


def write_manifest(args):
    folder = Path(args.dir)
    files = files_in(folder)
    if not files:
        fail(f"no files in {folder}")
    commit = git(args.repo, "rev-parse", "HEAD").strip()
    changes = [line for line in git(args.repo, "status", "--porcelain").splitlines() if line.strip()]

    # Untracked files count as changes, because the flow picks up rtl/*.sv by wildcard.
    lines = ["# hand-off views, written by scripts/handoff.py",
             f"commit {commit}" + (" modified" if changes else "")]
    lines += [f"changed {change}" for change in changes]
    lines.append(f"files {len(files)}")
    for name in files:
        path = folder / name
        lines.append(f"{sha256_of(path)} {path.stat().st_size} {name}")
    target = folder / MANIFEST
    target.write_text("\n".join(lines) + "\n")
    state = f"modified in {len(changes)} paths" if changes else "clean"
    print(f"handoff: {target} lists {len(files)} files from {commit[:12]} ({state})")


def check_manifest(args):
    folder = Path(args.dir)
    manifest = folder / MANIFEST
    if not manifest.is_file():
        fail(f"no {manifest}")
    listed = {}
    commits = []
    counts = []
    problems = []
    for number, line in enumerate(manifest.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#") or line.startswith("changed "):
            continue
        words = line.split()
        if words[0] == "commit" and len(words) in (2, 3) and re.fullmatch(r"[0-9a-f]{40}", words[1]) and \
                words[2:] in ([], ["modified"]):
            commits.append(words[1])
        elif words[0] == "files" and len(words) == 2 and words[1].isdigit():
            counts.append(int(words[1]))
        elif FILE_LINE.match(line):
            digest, size, name = FILE_LINE.match(line).groups()
            if name in listed:
                problems.append(f"{name} listed twice")
            listed[name] = (digest, int(size))
        else:
            problems.append(f"line {number} unreadable: {line[:80]}")
    if len(commits) != 1:
        problems.append(f"{len(commits)} commit lines, expected one")
    if len(counts) != 1 or counts[0] != len(listed):
        problems.append(f"file count {counts} does not match the {len(listed)} files listed")

    present = set(files_in(folder))
    for name in sorted(present - set(listed)):
        problems.append(f"{name} is not listed")
    for name in sorted(set(listed) - present):
        problems.append(f"{name} is listed and missing")
    for name in sorted(present & set(listed)):
        digest, size = listed[name]
        path = folder / name
        if path.stat().st_size != size:
            problems.append(f"{name} has {path.stat().st_size} bytes, listed with {size}")
        elif sha256_of(path) != digest:
            problems.append(f"{name} does not match its sha256")
    if not listed:
        problems.append("no files listed")

    if problems:
        for problem in problems[:20]:
            print(f"handoff: {problem}")
        fail(f"{manifest} does not match {folder} ({len(problems)} problems)")
    print(f"handoff: pass, {manifest} lists every one of the {len(listed)} files with its size and sha256")


# The parasitics come from a sign-off run, which must have read the layout
# that is shipped beside them.
def check_source(args):
    report = Path(args.report)
    if not report.is_file():
        fail(f"no sign-off report {report}")
    try:
        inputs = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report} has no readable list of inputs ({error!r})")
    layout = Path(args.file)
    if not layout.is_file():
        fail(f"no {layout}")
    recorded = {path: digest for path, digest in inputs.items() if Path(path).parts[-2:] == layout.parts[-2:]}
    if not recorded:
        fail(f"{report} lists no input {'/'.join(layout.parts[-2:])}")
    digest = sha256_of(layout)
    if digest not in recorded.values():
        read = ", ".join(f"{path} ({value[:12]})" for path, value in recorded.items())
        fail(f"the sign-off run of {report.parent} read {read}, not this {layout} ({digest[:12]}); "
             f"run that sign-off again on the present layout")
    print(f"handoff: pass, the sign-off run of {report.parent} read this {layout}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    manifest = commands.add_parser("manifest")
    manifest.add_argument("--dir", required=True)
    manifest.add_argument("--repo", default=".")
    check = commands.add_parser("check")
    check.add_argument("--dir", required=True)
    source = commands.add_parser("source")
    source.add_argument("--report", required=True)
    source.add_argument("--file", required=True)
    args = parser.parse_args()
    {"manifest": write_manifest, "check": check_manifest, "source": check_source}[args.command](args)


if __name__ == "__main__":
    main()
