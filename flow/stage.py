import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs, variables):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for name in sorted(variables):
        hasher.update(f"\0{name}={os.environ.get(name, '')}".encode())
    for path in inputs:
        hasher.update(f"\0{path}\0".encode())
        if os.path.isdir(path):
            for root, dirs, files in sorted(os.walk(path)):
                dirs.sort()
                for name in sorted(files):
                    with open(os.path.join(root, name), "rb") as handle:
                        hasher.update(name.encode())
                        hasher.update(handle.read())
        elif os.path.exists(path):
            with open(path, "rb") as handle:
                hasher.update(handle.read())
        else:
            sys.exit(f"stage: input {path} is missing")
    return hasher.hexdigest()


def listing(path, name, command, inputs, variables):
    """One stage's command, settings and inputs, each by its digest, for
    comparing two versions of the flow without running it."""
    def text_digest(text):
        return hashlib.sha256(text.encode()).hexdigest()[:16]

    lines = [f"{name} command {text_digest(command)}"]
    for variable in sorted(variables):
        lines.append(f"{name} variable {variable} {text_digest(os.environ.get(variable, ''))}")
    for input_path in inputs:
        found = os.path.exists(input_path)
        lines.append(f"{name} input {input_path} {digest('', [input_path], [])[:16] if found else 'missing'}")
    with open(path, "a") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--variables", nargs="*", default=[], action="extend")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    options = parser.parse_args()

    command = " ".join(options.command).removeprefix("-- ")
    # STAGE_LIST names a file that takes the stage's parts in place of a run
    if os.environ.get("STAGE_LIST"):
        listing(os.environ["STAGE_LIST"], options.name, command, options.inputs, options.variables)
        print(f"{options.name}: listed")
        return 0
    current = digest(command, options.inputs, options.variables)
    outputs_exist = all(os.path.exists(path) for path in options.outputs)
    if outputs_exist and os.path.exists(options.stamp):
        with open(options.stamp) as handle:
            if handle.read().strip() == current:
                print(f"{options.name}: inputs unchanged, kept")
                return 0

    if os.path.exists(options.stamp):
        os.remove(options.stamp)
    os.makedirs(os.path.dirname(options.log) or ".", exist_ok=True)
    print(f"{options.name}: running, log {options.log}", flush=True)
    start = time.time()
    with open(options.log, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - start

    missing = [path for path in options.outputs if not os.path.exists(path)]
    if result.returncode != 0 or missing:
        with open(options.log) as log:
            tail = log.readlines()[-40:]
        sys.stdout.write("".join(tail))
        reason = f"exit {result.returncode}" if result.returncode else f"no {', '.join(missing)}"
        print(f"{options.name}: failed ({reason}) after {elapsed:.0f} s")
        return result.returncode or 1

    with open(options.stamp, "w") as handle:
        handle.write(current + "\n")
    print(f"{options.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
