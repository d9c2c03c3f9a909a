#!/usr/bin/env python3
# Patched copy of the source
#
# Usage: eco_sources.py PATCH FOLDER ITEM...

import filecmp
import json
import os
import shutil
import subprocess
import sys


def moved(value, source):
    # Put the copy's folder in front of every string that names a part of it
    if isinstance(value, dict):
        return {key: moved(item, source) for key, item in value.items()}
    if isinstance(value, list):
        return [moved(item, source) for item in value]
    if isinstance(value, str) and value and os.path.exists(os.path.join(source, value)):
        return os.path.join(source, value)
    return value


def same_tree(first, second):
    # Tell whether two folders hold the same files with the same contents
    comparison = filecmp.dircmp(first, second)
    if comparison.left_only or comparison.right_only or comparison.funny_files:
        return False
    _, mismatch, errors = filecmp.cmpfiles(first, second, comparison.common_files, shallow=False)
    if mismatch or errors:
        return False
    return all(same_tree(os.path.join(first, name), os.path.join(second, name)) for name in comparison.common_dirs)


def main():
    patch, folder, items = sys.argv[1], sys.argv[2], sys.argv[3:]
    source = os.path.join(folder, "src")

    # Copy the source
    shutil.rmtree(source, ignore_errors=True)
    os.makedirs(source)
    for item in items:
        target = os.path.join(source, item)
        if os.path.isdir(item):
            shutil.copytree(item, target, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
            shutil.copy2(item, target)
    print(f"sources: copied {' '.join(items)} into {source}")

    # Apply the patch, refusing fuzz and offsets as well as rejects
    # The patch was written against the release source, so a hunk that lands elsewhere means the source has moved on.
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "-d", source, "--no-backup-if-mismatch", "--fuzz=0", "--reject-file=-"],
                                stdin=handle, capture_output=True, text=True)
    output = result.stdout + result.stderr
    touched = [line.split(" ", 2)[2] for line in output.splitlines() if line.startswith("patching file ")]
    for line in output.splitlines():
        if not line.startswith("patching file "):
            print(f"sources: {line}")
    if result.returncode != 0 or any(word in output for word in ("fuzz", "offset", "FAILED", "reject")):
        sys.exit(f"sources: FAIL, {patch} does not apply cleanly")
    print(f"sources: {patch} applied to {len(touched)} files: {' '.join(touched)}")

    # Write the cases of the patched model into the copy
    result = subprocess.run([sys.executable, "model/gen_cases.py"], cwd=source, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"sources: FAIL, the patched case generator stopped: {result.stdout[-300:]} {result.stderr[-300:]}")
    print(f"sources: cases written, {result.stdout.strip().splitlines()[-1]}")

    # Write the design descriptions of the copy, the level's own as <level>.json
    # The bench reads its cases from the folder that +cases names, the copy of the description's first data folder.
    # Where that copy equals the project's folder, the runs keep their plusargs and read the project's cases, since
    # the sign-off names each run by its plusargs and a locked workload may name the run.
    descriptions = [("design.json", "design.json")]
    for name in sorted(os.listdir(os.path.join(source, "designs"))):
        if name.endswith(".json"):
            descriptions.append((os.path.join("designs", name), name))
    for path, name in descriptions:
        with open(os.path.join(source, path)) as handle:
            description = json.load(handle)
        data = description["bench"].get("data")
        folder_name = (data or [os.path.join("tests", "cases")])[0]
        description = moved(description, source)
        if same_tree(folder_name, os.path.join(source, folder_name)):
            if data is not None:
                description["bench"]["data"] = data
            print(f"sources: {name} reads the cases of {folder_name}, which the patch leaves as they are")
        else:
            cases = os.path.join(source, folder_name)
            description["bench"]["plusargs"] = [f"{run} +cases={cases}" for run in description["bench"]["plusargs"]]
        with open(os.path.join(folder, name), "w") as handle:
            json.dump(description, handle, indent=1)
            handle.write("\n")
        print(f"sources: wrote {os.path.join(folder, name)}")


if __name__ == "__main__":
    main()
