#!/usr/bin/env python3
"""Check a trace of make signoff's scheduler against its plan, table and budget.

Usage: signoff_schedule_check.py --table FILE --memory GB --threads N [--slack SECONDS]
           [--report LOG] [--scale SECONDS_PER_MINUTE] PLAN TRACE
"""

import argparse
import fnmatch
import re
import sys


def read_table(path):
    rows = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        rows.append((words[0], float(words[1]), int(words[2]), float(words[3])))
    return rows


def read_plan(path, table):
    jobs = {}
    order = []
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        level, mode = words[0], words[1]
        flow = f"signoff-flow-{level}"
        jobs[flow] = dict(level=level, kind=mode, memory=float(words[2]), threads=int(words[3]))
        order.append(flow)
        for name in words[5:]:
            row = next((row for row in table if fnmatch.fnmatchcase(name, row[0])), None)
            if row is None:
                sys.exit(f"FAIL signoff schedule: the table declares nothing for {name}")
            jobs[name] = dict(level=level, kind="step", memory=row[1], threads=row[2])
            order.append(name)
    return jobs, order


def read_trace(path, jobs):
    problems = []
    for line in open(path):
        words = line.split()
        if len(words) < 3 or words[1] not in ("start", "end") or words[2] not in jobs:
            problems.append(f"unread trace line: {line.strip()}")
            continue
        job = jobs[words[2]]
        key = words[1]
        if key in job:
            problems.append(f"{words[2]} has a second {key}")
        job[key] = float(words[0])
        if key == "end":
            job["status"] = words[3] if len(words) > 3 else "?"
    for name, job in jobs.items():
        if "start" not in job or "end" not in job:
            problems.append(f"{name} did not both start and end")
        elif job["end"] < job["start"]:
            problems.append(f"{name} ended before it started")
    return problems


def running(jobs, time):
    return [job for job in jobs.values() if job["start"] <= time < job["end"]]


def flow_reserve(jobs, order, time):
    # The scheduler keeps room for every beside flow and for the largest chain flow not yet ended
    flows = [jobs[name] for name in order if jobs[name]["kind"] != "step" and jobs[name]["end"] > time]
    beside = [job for job in flows if job["kind"] == "beside"]
    chain = [job for job in flows if job["kind"] == "chain"]
    memory = sum(job["memory"] for job in beside) + max((job["memory"] for job in chain), default=0)
    threads = sum(job["threads"] for job in beside) + max((job["threads"] for job in chain), default=0)
    return memory, threads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True)
    parser.add_argument("--memory", type=float, required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--slack", type=float, default=0.5)
    parser.add_argument("--report")
    parser.add_argument("--scale", type=float)
    parser.add_argument("plan")
    parser.add_argument("trace")
    args = parser.parse_args()

    jobs, order = read_plan(args.plan, read_table(args.table))
    problems = read_trace(args.trace, jobs)
    if problems:
        print("\n".join(f"FAIL signoff schedule: {problem}" for problem in problems))
        return 1

    # Flows in the plan's order, never held back
    chain_end = None
    last_start = None
    for name in order:
        job = jobs[name]
        if job["kind"] == "step":
            continue
        if last_start is not None and job["start"] < last_start:
            problems.append(f"{name} started before a flow listed ahead of it")
        if chain_end is not None and job["start"] < chain_end:
            problems.append(f"{name} started before the chain flow ahead of it ended")
        due = chain_end if chain_end is not None else min(other["start"] for other in jobs.values())
        if job["start"] - due > args.slack:
            problems.append(f"{name} was held back {job['start'] - due:.2f} s")
        last_start = job["start"]
        if job["kind"] == "chain":
            chain_end = job["end"]

    # Steps after their own flow
    for name in order:
        job = jobs[name]
        if job["kind"] == "step" and job["start"] < jobs[f"signoff-flow-{job['level']}"]["end"]:
            problems.append(f"{name} started before its flow ended")

    # Budget at every start
    peak_memory = peak_threads = 0
    for name in order:
        time = jobs[name]["start"]
        now = running(jobs, time)
        memory = sum(job["memory"] for job in now)
        threads = sum(job["threads"] for job in now)
        peak_memory = max(peak_memory, memory)
        if memory > args.memory + 1e-6:
            problems.append(f"{memory:.1f} GB declared at once when {name} started, over the budget of {args.memory:g} GB")
        if any(job["kind"] == "step" for job in now):
            peak_threads = max(peak_threads, threads)
            if threads > args.threads:
                problems.append(f"{threads} threads declared at once when {name} started, over the budget of {args.threads}")

    # No step waits while it fits
    times = sorted({job[key] for job in jobs.values() for key in ("start", "end")})
    for begin, finish in zip(times, times[1:]):
        if finish - begin <= args.slack:
            continue
        now = running(jobs, begin)
        reserve_memory, reserve_threads = flow_reserve(jobs, order, begin)
        step_memory = sum(job["memory"] for job in now if job["kind"] == "step")
        step_threads = sum(job["threads"] for job in now if job["kind"] == "step")
        for name in order:
            job = jobs[name]
            if job["kind"] != "step" or job["start"] < finish or jobs[f"signoff-flow-{job['level']}"]["end"] > begin:
                continue
            if reserve_memory + step_memory + job["memory"] <= args.memory + 1e-6 \
                    and reserve_threads + step_threads + job["threads"] <= args.threads:
                problems.append(f"{name} waited {finish - begin:.2f} s while it fitted")

    # Report in the plan's order
    if args.report:
        lines = open(args.report).read().splitlines()
        verdicts = [match.groups() for match in (re.match(r"^--- (\S+): (passed|FAILED)$", line) for line in lines) if match]
        if [name for name, _ in verdicts] != order:
            problems.append("the report does not list every flow and step once, in the plan's order")
        for name, verdict in verdicts:
            if name in jobs and (verdict == "passed") != (jobs[name]["status"] == "0"):
                problems.append(f"the report says {name} {verdict}, the trace ended it with {jobs[name]['status']}")
        failed = sum(job["status"] != "0" for job in jobs.values())
        summary = f"{len(jobs) - failed} passed, {failed} failed"
        if not lines or lines[-1] != summary:
            problems.append(f"the report does not end with '{summary}'")

    if args.scale:
        origin = min(job["start"] for job in jobs.values())
        for name in order:
            job = jobs[name]
            print(f"{name:28s} {(job['start'] - origin) / args.scale:6.0f} {(job['end'] - origin) / args.scale:6.0f}"
                  f" {job['memory']:5.1f} GB {job['threads']:3d}")
        finish = max(job["end"] for job in jobs.values())
        print(f"{'end':28s} {(finish - origin) / args.scale:6.0f}")

    if problems:
        print("\n".join(f"FAIL signoff schedule: {problem}" for problem in problems))
        return 1
    print(f"PASS signoff schedule: {len(jobs)} flows and steps, at most {peak_memory:.1f} GB of {args.memory:g}"
          f" and, with steps running, {peak_threads} threads of {args.threads} declared at once")
    return 0


if __name__ == "__main__":
    sys.exit(main())
