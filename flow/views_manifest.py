# ----------------------------------------------------------------------------
# views_manifest.py
# Sign-off inputs check and manifest of the hand-off views
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import json
import os
import subprocess
import sys

# Inputs of a sign-off run that the views read again: the layouts, the
# lane's views and the constraints. RTL and bench are not read here.
READ_AGAIN = ("build/", "constraints/")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def signoff_run(folder):
    """The run's report, and the inputs that no longer match it."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"no sign-off run in {folder}")
    with open(path) as handle:
        report = json.load(handle)
    stale = []
    for name, digest in sorted(report.get("inputs", {}).items()):
        if not name.startswith(READ_AGAIN):
            continue
        if not os.path.isfile(name):
            stale.append(f"{name} is missing")
        elif sha256(name) != digest:
            stale.append(f"{name} differs from the run's copy")
    return report, path, stale


def pending_keys(path="signoff/pending"):
    if not os.path.isfile(path):
        return []
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]


def unlisted_failures(report):
    # A run that is not signed off still serves the views where every item
    # that failed is an open item of signoff/pending
    keys = pending_keys()
    name = report.get("name", "")
    unlisted = []
    for check_name, check in report.get("checks", {}).items():
        if check.get("status") in ("pass", "n/a", "skip"):
            continue
        items = [item["name"] for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
        for item in items or ["*"]:
            key = f"{name}:{check_name}:{item}"
            if not any(fnmatch.fnmatch(key, pattern) or fnmatch.fnmatch(f"{name}:{check_name}", pattern)
                       for pattern in keys):
                unlisted.append(key)
    return unlisted


def check(options):
    failed = False
    for folder in options.signoff:
        report, _, stale = signoff_run(folder)
        if report.get("verdict") != "PASS":
            unlisted = unlisted_failures(report)
            if unlisted:
                print(f"{folder}: verdict {report.get('verdict')}, not PASS, and not listed: {', '.join(unlisted)}")
                failed = True
            else:
                print(f"{folder}: verdict {report.get('verdict')}, every failure listed in signoff/pending")
        for line in stale:
            print(f"{folder}: {line}")
            failed = True
    if failed:
        sys.exit("the sign-off runs do not match the layouts at hand")


def write(options):
    head = git("rev-parse", "HEAD") or "unknown"
    lines = ["Cedaredge-TFB hand-off views, made by make views", ""]
    lines.append(f"{'Commit':<12}{head}")

    # Sources of the views that differ from the commit
    changed = []
    for path in options.sources:
        committed = git("rev-parse", f"HEAD:{path}")
        if committed is None:
            changed.append(f"{path} (not in the commit)")
        elif git("hash-object", path) != committed:
            changed.append(f"{path} (changed)")
    for index, entry in enumerate(changed or ["none"]):
        lines.append(f"{'Local' if index == 0 else '':<12}{entry}")

    for folder in options.signoff:
        report, path, stale = signoff_run(folder)
        if stale:
            sys.exit(f"{folder}: {stale[0]}")
        lines.append(f"{'Sign-off':<12}{folder}: signoff {report.get('version')}, "
                     f"SIGNOFF {report.get('verdict')}, report.json {sha256(path)}")
    for path in options.layouts:
        lines.append(f"{'Layout':<12}{path} {sha256(path)}")
    lines.append("")

    lines.append(f"{'Bytes':>12}  {'SHA-256':<64}  File")
    for folder in options.views:
        for name in sorted(os.listdir(folder)):
            path = os.path.join(folder, name)
            if os.path.isfile(path):
                lines.append(f"{os.path.getsize(path):>12}  {sha256(path)}  {path}")

    with open(options.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


parser = argparse.ArgumentParser()
parser.add_argument("action", choices=("check", "write"))
parser.add_argument("--signoff", nargs="+", required=True)
parser.add_argument("--views", nargs="*", default=[])
parser.add_argument("--layouts", nargs="*", default=[])
parser.add_argument("--sources", nargs="*", default=[])
parser.add_argument("--output")
options = parser.parse_args()
if options.action == "check":
    check(options)
else:
    write(options)
