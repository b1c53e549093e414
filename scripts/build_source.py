#!/usr/bin/env python3
"""Source record of a build"""

import argparse
import hashlib
import json
import pathlib
import re
import subprocess
import sys

# when a record may be taken
TAKEN = {"build": "at the start of the build", "report": "by a report, after the build"}
SHOWN = 5


class StampError(Exception):
    pass


def git(*words):
    """Output of a git command, which must succeed."""
    result = subprocess.run(["git", "--no-optional-locks", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise StampError(f"git {' '.join(words)} failed: {result.stderr.strip() or f'exit {result.returncode}'}")
    return result.stdout


def root():
    return pathlib.Path(git("rev-parse", "--show-toplevel").strip())


def sha256(path):
    if not path.is_file():
        return None
    return hashlib.sha256(path.read_bytes()).hexdigest()


def changed_paths(top):
    """Paths of the checkout that differ from its commit, untracked files included."""
    entries = iter(git("-C", str(top), "status", "--porcelain=v1", "-z", "--untracked-files=all").split("\0"))
    paths = set()
    for entry in entries:
        if not entry:
            continue
        paths.add(entry[3:])

        # A rename or copy names its origin in the next entry
        if "R" in entry[:2] or "C" in entry[:2]:
            paths.add(next(entries, ""))
    paths.discard("")
    return paths


def take(stamp, records, taken):
    """Write the checkout's commit, its uncommitted changes and the records' sums to the stamp."""
    top = root()
    commit = git("-C", str(top), "rev-parse", "--verify", "HEAD^{commit}").strip()
    name = git("-C", str(top), "describe", "--always").strip()

    # Check that each record is a tracked file
    for path in records:
        if not git("-C", str(top), "ls-files", "--", path).strip():
            raise StampError(f"record {path} is not a tracked file of the checkout")

    # Count untracked files as changes too, because the flow takes files such as rtl/*.sv by wildcard.
    changed = changed_paths(top)
    record = {
        "commit": commit,
        "name": name,
        "taken": taken,
        "changed": sorted(changed - set(records)),
        "records": {path: {"sha256": sha256(top / path), "committed": path not in changed} for path in records},
    }

    # Write through a temporary file, so that a report never reads half a stamp
    stamp.parent.mkdir(parents=True, exist_ok=True)
    temporary = stamp.with_name(stamp.name + ".new")
    temporary.write_text(json.dumps(record, indent=2) + "\n")
    temporary.replace(stamp)
    return record


def read(stamp):
    """The stamp's record, after checking every field."""
    try:
        record = json.loads(stamp.read_text())
    except FileNotFoundError:
        raise StampError(f"{stamp} is missing")
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise StampError(f"{stamp} is not JSON ({error})")
    if not isinstance(record, dict):
        raise StampError(f"{stamp} holds no record")

    # Check each field's type
    faults = []
    kinds = {"commit": str, "name": str, "taken": str, "changed": list, "records": dict}
    for field, kind in kinds.items():
        if field not in record:
            faults.append(f"no {field}")
        elif not isinstance(record[field], kind):
            faults.append(f"{field} is not a {kind.__name__}")
    faults += [f"unknown field {field}" for field in sorted(set(record) - set(kinds))]

    # Check the commit against the repository
    commit = record.get("commit")
    if isinstance(commit, str):
        if not re.fullmatch(r"[0-9a-f]{40}", commit):
            faults.append(f"commit {commit!r} is not a full commit hash")
        else:
            result = subprocess.run(["git", "-C", str(root()), "cat-file", "-t", commit], capture_output=True,
                                    text=True)
            kind = result.stdout.strip()
            if result.returncode != 0:
                faults.append(f"commit {commit} is not in this repository")
            elif kind != "commit":
                faults.append(f"commit {commit} is a {kind}, not a commit")

    # Check the remaining values
    if isinstance(record.get("name"), str) and not record["name"].strip():
        faults.append("name is empty")
    if isinstance(record.get("taken"), str) and record["taken"] not in TAKEN:
        faults.append(f"taken is {record['taken']!r}, not {' or '.join(TAKEN)}")
    if isinstance(record.get("changed"), list) and not all(isinstance(path, str) for path in record["changed"]):
        faults.append("changed holds something other than paths")
    if isinstance(record.get("records"), dict):
        if not record["records"]:
            faults.append("records is empty")
        for path, state in record["records"].items():
            if not (isinstance(state, dict) and set(state) == {"sha256", "committed"}
                    and (state["sha256"] is None or re.fullmatch(r"[0-9a-f]{64}", str(state["sha256"])))
                    and isinstance(state["committed"], bool)):
                faults.append(f"record {path} needs a sha256 sum and committed")

    if faults:
        raise StampError(f"{stamp}: {', '.join(faults)}")
    return record


def listed(paths):
    """A few paths in a phrase, and how many more."""
    names = sorted(paths)
    if len(names) > SHOWN:
        names = names[:SHOWN] + [f"{len(paths) - SHOWN} more files"]
    return names[0] if len(names) == 1 else f"{', '.join(names[:-1])} and {names[-1]}"


def describe(stamp):
    """The build as a report names it, with the records that changed since the stamp was taken."""
    record = read(stamp)
    top = root()
    rewritten = [path for path, state in record["records"].items() if sha256(top / path) != state["sha256"]]
    earlier = [path for path, state in record["records"].items() if not state["committed"]]

    # Name the build, and say whether its sources were recorded when it started
    if record["taken"] == "build":
        text = f"the build of {record['name']}"
    else:
        text = (f"a build whose sources were not recorded at its start, reported from the checkout at "
                f"{record['name']}")
    if record["changed"]:
        text += f" with uncommitted changes in {listed(record['changed'])}"

    # Name the records that differed from the commit, and the ones rewritten since
    if earlier and record["taken"] == "build":
        text += f", started with {listed(earlier)} already changed"
    elif earlier:
        text += f", with {listed(earlier)} changed in the checkout"
    if rewritten and record["taken"] == "build":
        text += f", whose run has since rewritten {listed(rewritten)}"
    elif rewritten:
        text += f", and {listed(rewritten)} changed since"
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["take", "describe"])
    parser.add_argument("--stamp", required=True, type=pathlib.Path, help="the build's source record")
    parser.add_argument("--records", nargs="+", default=[],
                        help="tracked files that the build itself rewrites, relative to the checkout")
    parser.add_argument("--at", choices=TAKEN, default="build",
                        help="taken at the build's start, or by a report on a build without a record")
    options = parser.parse_args()

    try:
        if options.action == "describe":
            print(describe(options.stamp))
            return 0

        # Keep a stamp that exists when a report asks for one, since the build's own stamp must stand.
        if options.at == "report" and options.stamp.exists():
            read(options.stamp)
            print(f"build source: kept {options.stamp}")
            return 0
        if not options.records:
            raise StampError("give the records that the build rewrites")
        record = take(options.stamp, options.records, options.at)
        print(f"build source: wrote {options.stamp} at {record['name']} ({record['commit']}), "
              f"{len(record['changed'])} uncommitted changes, taken {TAKEN[options.at]}", flush=True)
        print(f"build source: {describe(options.stamp)}")
    except StampError as error:
        print(f"build source: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
