# The detailed router's own final marker count in one openroad session's log
#
# Run as: python3 flow/route_markers.py TAG LOG [REPORT]

import re
import sys

START = "[INFO DRT-0194] Start detail routing."
END = "[INFO DRT-0198] Complete detail routing."
COUNT = re.compile(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")


def fail(tag, message):
    print(f"FAIL {tag} route_markers: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: route_markers.py TAG LOG [REPORT]")
        sys.exit(2)
    tag, log = sys.argv[1], sys.argv[2]
    try:
        lines = open(log).read().splitlines()
    except OSError as error:
        fail(tag, f"cannot read {log}: {error.strerror}")

    # One detailed route in the session, run to its end
    # A second route in the same session starts with the first one's markers, so its count is
    # not its own.
    starts = [i for i, line in enumerate(lines) if line.startswith(START)]
    if not starts:
        fail(tag, f"no detailed route in {log}")
    if len(starts) > 1:
        fail(tag, f"{len(starts)} detailed routes in one session in {log}, so the last count is not its own")
    run = lines[starts[0]:]
    ends = [i for i, line in enumerate(run) if line.startswith(END)]
    counts = [int(match.group(1)) for match in map(COUNT.match, run) if match]
    errors = [line for line in run if line.startswith("[ERROR DRT-")]
    if errors:
        fail(tag, f"the router stopped: {errors[0]}")
    if not ends or not counts:
        fail(tag, f"the detailed route in {log} did not finish")
    final = counts[-1]

    # The report that the same run wrote
    if len(sys.argv) == 4:
        report = sys.argv[3]
        try:
            markers = sum(line.startswith("violation type:") for line in open(report))
        except OSError as error:
            fail(tag, f"cannot read {report}: {error.strerror}")
        if markers != final:
            fail(tag, f"the router's last count is {final} and its report {report} has {markers} markers")

    passes = len(counts)
    if final != 0:
        fail(tag, f"the router ended with {final} markers after {passes} passes ({log})")
    print(f"PASS {tag} route_markers: 0 markers after {passes} passes")


if __name__ == "__main__":
    main()
