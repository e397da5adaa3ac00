import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


# the sign-off run counts only where its report names the final DEF and the handed-off GDS by the same checksums
def signoff_run(folder, layout, gds, faults):
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        faults.append(f"no sign-off report in {folder}: {error}")
        return None
    layout_sum = checksum(layout)
    inputs = report.get("inputs", {})
    matching = [path for path, value in inputs.items() if value == layout_sum]
    if not matching:
        faults.append(f"the sign-off run in {folder} did not read this layout ({layout}, sha256 {layout_sum[:12]})")
    gds_sum = checksum(gds)
    if gds_sum not in inputs.values():
        faults.append(f"the sign-off run in {folder} did not read the GDS handed off ({gds}, sha256 {gds_sum[:12]})")
    verdict = report.get("verdict")
    if verdict != "PASS":
        faults.append(f"the sign-off run in {folder} has the verdict {verdict}, not PASS")
    return {"folder": folder, "name": report.get("name"), "verdict": verdict, "release": report.get("release"),
            "layout": matching[0] if matching else None, "report_sha256": checksum(report_path)}


def main():
    parser = argparse.ArgumentParser(description="list a level's hand-off views with their sizes and checksums")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="views that must be in the folder")
    parser.add_argument("--database", required=True, help="the final database the views come from")
    parser.add_argument("--layout", required=True, help="the final DEF, which the sign-off run must have read")
    parser.add_argument("--gds", required=True, help="the GDS handed off, which the sign-off run must have read")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    arguments = parser.parse_args()

    faults = []
    for name in arguments.expect:
        path = os.path.join(arguments.dir, name)
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{path} is empty")

    files = []
    for name in sorted(os.listdir(arguments.dir)):
        path = os.path.join(arguments.dir, name)
        if name == "MANIFEST.json":
            continue
        if name not in arguments.expect:
            faults.append(f"{path} is no hand-off view")
            continue
        files.append({"file": name, "bytes": os.path.getsize(path), "sha256": checksum(path)})

    run = None
    if os.path.isfile(arguments.gds):
        run = signoff_run(arguments.signoff, arguments.layout, arguments.gds, faults)
    dirty = git("status", "--porcelain", "--untracked-files=no")
    manifest = {
        "commit": git("rev-parse", "HEAD"),
        "tree_clean": dirty == "",
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ"),
        "database": arguments.database,
        "database_sha256": checksum(arguments.database),
        "layout": arguments.layout,
        "layout_sha256": checksum(arguments.layout),
        "signoff": run,
        "files": files,
        "faults": faults,
    }
    with open(os.path.join(arguments.dir, "MANIFEST.json"), "w") as file:
        json.dump(manifest, file, indent=2)
        file.write("\n")

    for fault in faults:
        print(f"fault: {fault}")
    total = sum(entry["bytes"] for entry in files)
    signed = f"sign-off run {run['name']} {run['verdict']}" if run else "no sign-off run"
    print(f"manifest {arguments.dir}: {len(files)} files, {total} bytes, commit {manifest['commit'][:7]}"
          f"{'' if manifest['tree_clean'] else ' (tree not clean)'}, {signed}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
