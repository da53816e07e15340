#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed\s*$")


def run(arguments):
    result = Path(arguments.result)
    result.parent.mkdir(parents=True, exist_ok=True)
    result.unlink(missing_ok=True)
    log = result.with_suffix(".log")
    passed, failed, problems = 0, 0, []

    # A check that cannot run fails.
    missing = [path for path in arguments.require if not Path(path).is_file()]
    if missing:
        problems = [f"missing input {path}" for path in missing]
    else:
        try:
            process = subprocess.run(arguments.command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                     text=True, timeout=arguments.timeout)
            output, status = process.stdout, process.returncode
        except subprocess.TimeoutExpired as expired:
            output, status = expired.stdout or "", None
            if isinstance(output, bytes):
                output = output.decode(errors="replace")
            problems.append(f"stopped after {arguments.timeout} s")
        except OSError as error:
            output, status = "", None
            problems.append(f"cannot start: {error}")
        log.write_text(output)

        counts = [SUMMARY.match(line) for line in output.splitlines()]
        counts = [match for match in counts if match]
        if counts:
            passed, failed = int(counts[-1].group(1)), int(counts[-1].group(2))
        else:
            problems.append("no result line")
        # A failed check also ends the run with a non-zero status, which is
        # counted once.
        if status not in (0, None) and failed == 0:
            problems.append(f"exit status {status}")
        for line in output.splitlines():
            if "FAIL" in line or (arguments.show and re.search(arguments.show, line)):
                print(f"  {line.strip()}")

    if problems:
        failed += 1
        for problem in problems:
            print(f"  {arguments.name}: {problem} (log {log})")
    print(f"{arguments.name}: {passed} passed, {failed} failed")
    result.write_text(f"{passed} {failed}\n")
    return 0


def total(arguments):
    passed, failed = 0, 0
    for path in arguments.results:
        if Path(path).is_file():
            counts = Path(path).read_text().split()
            passed += int(counts[0])
            failed += int(counts[1])
        else:
            print(f"no result in {path}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="action", required=True)

    one = commands.add_parser("run")
    one.add_argument("--name", required=True)
    one.add_argument("--result", required=True)
    one.add_argument("--timeout", type=float, default=300)
    one.add_argument("--require", action="append", default=[])
    one.add_argument("--show", help="also print the output lines that match")
    one.add_argument("command", nargs=argparse.REMAINDER)

    several = commands.add_parser("total")
    several.add_argument("results", nargs="+")

    arguments = parser.parse_args()
    if arguments.action == "run":
        if arguments.command[:1] == ["--"]:
            arguments.command = arguments.command[1:]
        return run(arguments)
    return total(arguments)


if __name__ == "__main__":
    sys.exit(main())
