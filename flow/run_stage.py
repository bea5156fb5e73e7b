"""Flow stage runner"""

import argparse
import hashlib
import os
import subprocess
import sys
import time

TOOL_VERSIONS = {"yosys": ["yosys", "-V"], "openroad": ["openroad", "-version"]}


def content_hash(args, command):
    digest = hashlib.sha256()
    digest.update(args.stage.encode())
    digest.update("\0".join(command).encode())
    for name in sorted(args.env):
        digest.update(f"{name}={os.environ.get(name, '')}".encode())
    for tool in args.tools:
        version = subprocess.run(TOOL_VERSIONS[tool], capture_output=True, text=True, check=True).stdout
        digest.update(version.encode())
    for path in args.inputs:
        digest.update(path.encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage")
    parser.add_argument("--build", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--env", nargs="*", default=[])
    parser.add_argument("--tools", nargs="*", default=[])
    if "--" not in sys.argv:
        parser.error("give the stage's command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print(f"{args.stage}: missing input {missing[0]}", flush=True)
        return 1

    os.makedirs(args.build, exist_ok=True)
    stamp = os.path.join(args.build, f"{args.stage}.hash")
    log = os.path.join(args.build, f"{args.stage}.log")
    digest = content_hash(args, command)
    if os.path.exists(stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(stamp) as handle:
            if handle.read().strip() == digest:
                print(f"{args.stage}: inputs unchanged since the last good run, kept {' '.join(args.outputs)}",
                      flush=True)
                return 0

    # Forget the old result first, so that a failed or stopped run is never taken as current
    if os.path.exists(stamp):
        os.remove(stamp)
    print(f"{args.stage}: running {' '.join(command)} (log {log})", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if result.returncode != 0 or missing:
        with open(log) as handle:
            tail = handle.readlines()[-30:]
        print("".join(tail), end="", flush=True)
        reason = f"exit code {result.returncode}" if result.returncode else f"no {missing[0]}"
        print(f"{args.stage}: FAILED after {seconds:.0f} s ({reason})", flush=True)
        return 1
    with open(stamp, "w") as handle:
        handle.write(digest + "\n")
    with open(os.path.join(args.build, f"{args.stage}.seconds"), "w") as handle:
        handle.write(f"{seconds:.0f}\n")
    print(f"{args.stage}: done in {seconds:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
