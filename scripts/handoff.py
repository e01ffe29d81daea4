#!/usr/bin/env python3
"""Hand-off folder of one revision: its views, copied, and their manifest."""

import datetime
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def verdict_line(report):
    counts = {}
    for name, check in report["checks"].items():
        counts.setdefault(check["status"], []).append(name)
    parts = [f"{len(counts.pop('pass', []))} passed"]
    labels = {"fail": "failed", "n/a": "not applicable"}
    for status in sorted(counts, key=lambda status: (status == "n/a", status != "fail", status)):
        parts.append(f"{labels.get(status, status)}: {', '.join(counts[status])}")
    return f"SIGNOFF {report['verdict']} {report['name']}: " + "; ".join(parts)


def main():
    if len(sys.argv) < 5 or not all("=" in pair for pair in sys.argv[4:]):
        sys.exit("usage: handoff.py FOLDER REVISION REPORT FILE=SOURCE...")
    folder = Path(sys.argv[1])
    revision = sys.argv[2]
    report_path = Path(sys.argv[3])
    pairs = [pair.split("=", 1) for pair in sys.argv[4:]]

    # run that made the database
    report = json.loads(report_path.read_text())
    written = datetime.datetime.fromtimestamp(report_path.stat().st_mtime, datetime.timezone.utc)

    # commit of the scripts
    commit = git("rev-parse", "HEAD")
    changed = [line for line in git("status", "--porcelain").splitlines() if line]
    tree = "clean" if not changed else f"modified, {len(changed)} paths differ from the commit"

    # views
    folder.mkdir(parents=True, exist_ok=True)
    rows = []
    for name, source in pairs:
        target = folder / name
        shutil.copyfile(source, target)
        rows.append((name, target.stat().st_size, sha256(target), source))

    lines = [
        f"# xcvr hand-off, {revision} revision, written by make handoff REVISION={revision}",
        f"revision {revision}",
        f"commit {commit} {tree}",
        f"verdict {verdict_line(report)}",
        f"report {report_path} {written:%Y-%m-%d %H:%M} UTC, signoff {report['version']}"
        f"{', release' if report.get('release') else ''}",
        "",
        f"{'file':<16} {'size':>10} {'sha256':<64} source",
    ]
    lines += [f"{name:<16} {size:>10} {digest} {source}" for name, size, digest, source in rows]
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {len(rows)} files in {folder}, commit {commit[:7]} {tree}")


if __name__ == "__main__":
    main()
