#!/usr/bin/env python3
"""Check that a release commit builds what its tag built.

    release_check.py [--repo DIR] [--tagged COMMIT] TAG COMMIT

The tag must be an ancestor of the commit, and every path changed between
them must be a document, a record or the tools notes. --tagged names the
commit the tag is on. A clone without tags is checked against that commit,
and a tag found elsewhere is a fault.
"""

import argparse
import subprocess
import sys

# Documents, records and the tools notes
ALLOWED_FILES = ["README.rst", "tools/README.rst"]
ALLOWED_FOLDERS = ["doc/", "runs/"]


def git(repo, *args):
    return subprocess.run(["git", "-C", repo, *args], capture_output=True, text=True)


def resolve(repo, name):
    result = git(repo, "rev-parse", "--quiet", "--verify", f"{name}^{{commit}}")
    return result.stdout.strip() if result.returncode == 0 else None


def allowed(path):
    return path in ALLOWED_FILES or any(path.startswith(folder) for folder in ALLOWED_FOLDERS)


def fail(faults, subject):
    for fault in faults:
        print(f"fault: {fault}")
    print(f"RELEASE CHECK FAIL: {subject}: {len(faults)} fault{'s' if len(faults) > 1 else ''}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Check a release commit against its tag.")
    parser.add_argument("--repo", default=".", help="repository to look in (default: the current one)")
    parser.add_argument("--tagged", help="commit that the tag is on, used where the tag is missing")
    parser.add_argument("tag")
    parser.add_argument("commit")
    args = parser.parse_args()

    commit = resolve(args.repo, args.commit)
    if commit is None:
        fail([f"commit {args.commit} is not in {args.repo}"], args.commit)

    # The tag, or the commit named for it
    faults = []
    tag = resolve(args.repo, f"refs/tags/{args.tag}")
    tagged = None
    if args.tagged:
        tagged = resolve(args.repo, args.tagged)
        if tagged is None:
            faults.append(f"commit {args.tagged} named for {args.tag} is not in {args.repo}")
    if tag and tagged and tag != tagged:
        faults.append(f"tag {args.tag} is on {tag[:7]}, not on the named {tagged[:7]}")
    if tag:
        base, against = tag, f"{args.tag} ({tag[:7]})"
    elif tagged:
        base, against = tagged, f"{tagged[:7]} (no tag {args.tag} here)"
    else:
        if not args.tagged:
            faults.append(f"tag {args.tag} is not in {args.repo} and no commit is named for it")
        fail(faults, args.commit)

    # Ancestry
    ancestor = git(args.repo, "merge-base", "--is-ancestor", base, commit)
    if ancestor.returncode == 1:
        faults.append(f"{against} is not an ancestor of {commit[:7]}")
    elif ancestor.returncode != 0:
        faults.append(f"git merge-base: {ancestor.stderr.strip()}")

    # Changed paths
    diff = git(args.repo, "diff", "--name-only", "--no-renames", "-z", base, commit)
    if diff.returncode != 0:
        faults.append(f"git diff: {diff.stderr.strip()}")
    paths = [path for path in diff.stdout.split("\0") if path]
    for path in paths:
        if not allowed(path):
            faults.append(f"{path} differs between {base[:7]} and {commit[:7]} and is a build input")

    subject = f"{commit[:7]} against {against}"
    if faults:
        fail(faults, subject)
    if paths:
        print(f"RELEASE CHECK PASS: {subject}: {len(paths)} paths changed, all documents, records or tools notes")
    else:
        print(f"RELEASE CHECK PASS: {subject}: no path changed")


if __name__ == "__main__":
    main()
