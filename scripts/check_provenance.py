#!/usr/bin/env python3
"""Hand-off against the sign-off run and the commit of its layout"""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


class Result:
    def __init__(self):
        self.failed = 0

    def check(self, good, text):
        print(f"{'ok  ' if good else 'FAIL'} {text}", flush=True)
        self.failed += not good


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, check=True).stdout


def stamped_sources(folders):
    """Project files and their sha256 as the layout's stages took them"""
    sources = {}
    stages = [os.path.join(folder, stage) for folder in folders for stage in sorted(os.listdir(folder))]
    for stage in stages:
        for line in open(stage):
            digest, path = line.split()
            if not path.startswith("build/"):
                sources.setdefault(path, set()).add(digest)
    return sources


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="hand-off folder")
    parser.add_argument("--design", default="falakro_agg")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF that the sign-off run judged")
    parser.add_argument("--signoff-run", required=True, help="folder of the sign-off run")
    parser.add_argument("--stamps", required=True, nargs="+", help="folders of the stamps of the flow's stages")
    parser.add_argument("--commit", default="HEAD", help="commit that the layout was built from")
    parser.add_argument("--own", nargs="*", default=[], help="scripts that write the hand-off")
    parser.add_argument("--manifest", help="write the manifest here once every check passes")
    args = parser.parse_args()

    result = Result()

    # Sign-off run
    report_path = os.path.join(args.signoff_run, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"error: {report_path} does not exist")
    report = json.load(open(report_path))
    run = os.path.basename(os.path.normpath(args.signoff_run))
    result.check(report.get("verdict") == "PASS" and not report.get("not_run"),
                 f"sign-off run {run}: verdict {report.get('verdict')}, not run {report.get('not_run')}")
    # The run reads more than one layout (a metal-only change's run reads its start too), so take the one given
    inputs = {os.path.normpath(path): digest for path, digest in report.get("inputs", {}).items()}
    final = os.path.splitext(os.path.normpath(args.def_file))[0]
    judged = {kind: inputs[final + kind] for kind in (".def", ".gds") if final + kind in inputs}
    gds = os.path.join(args.folder, f"{args.design}.gds")
    for label, path, kind in (("final DEF", args.def_file, ".def"), ("hand-off GDS", gds, ".gds")):
        ours = sha256(path) if os.path.exists(path) else "missing"
        result.check(judged.get(kind) == ours, f"{label} {path} sha256 {ours[:12]}, judged by {run} "
                     f"{judged.get(kind, 'nothing')[:12]}")

    # Commit of the layout's sources
    commit = git("rev-parse", args.commit).decode().strip()
    sources = stamped_sources(args.stamps)
    changed = []
    for path, digests in sorted(sources.items()):
        try:
            content = git("show", f"{commit}:{path}")
        except subprocess.CalledProcessError:
            changed.append(f"{path} (not in the commit)")
            continue
        if len(digests) > 1 or hashlib.sha256(content).hexdigest() not in digests:
            changed.append(path)
    result.check(sources and not changed, f"the layout's {len(sources)} source files as in commit {commit[:12]}; "
                 f"{len(changed)} differ {changed[:4]}")

    head = git("rev-parse", "HEAD").decode().strip()
    local = git("status", "--porcelain", "--", *args.own).decode().split("\n") if args.own else []
    local = [line[3:] for line in local if line.strip()]
    print(f"     hand-off written at commit {head[:12]}, {len(local)} of its scripts changed since {local}")

    if result.failed:
        print(f"provenance check: {result.failed} failed")
        return 1
    print("provenance check: 0 failed")
    if not args.manifest:
        return 0

    # Manifest of every hand-off file
    figures = report.get("figures", {})
    names = sorted(name for name in os.listdir(args.folder)
                   if os.path.isfile(os.path.join(args.folder, name)) and name != os.path.basename(args.manifest))
    with open(args.manifest, "w") as manifest:
        manifest.write(f"# {args.design} hand-off manifest, written by scripts/check_provenance.py\n")
        manifest.write(f"written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}\n")
        manifest.write(f"layout commit: {commit} (every source file of the layout's stages as in this commit)\n")
        manifest.write(f"hand-off commit: {head}" + (f" with local changes to {', '.join(local)}" if local else "")
                       + "\n")
        manifest.write(f"sign-off run: {run}, verdict {report.get('verdict')}, signoff {report.get('version')}, "
                       f"setup slack {figures.get('setup_slack_ns', float('nan')) * 1000:.1f} ps, "
                       f"hold slack {figures.get('hold_slack_ns', float('nan')) * 1000:.1f} ps\n")
        manifest.write("size_bytes  sha256  file\n")
        for name in names:
            path = os.path.join(args.folder, name)
            manifest.write(f"{os.path.getsize(path)}  {sha256(path)}  {name}\n")
    print(f"wrote {args.manifest}: {len(names)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
