#!/usr/bin/env python3
# ============================================================================
# proof_attempts.py    Rerun of the mutant proof attempts and probes
# ============================================================================

import argparse
import concurrent.futures
import os
import queue
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "proofs")
COLUMNS = ["name", "mutant", "patch", "script", "task", "kind", "engine", "frames", "seconds", "expected"]


def cpu_list(text):
    cpus = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            cpus += range(int(low), int(high) + 1)
        else:
            cpus.append(int(part))
    return cpus


def read_attempts(path):
    attempts = []
    with open(path) as table:
        for line in table:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "name":
                continue
            if len(fields) != len(COLUMNS):
                sys.exit(f"proofs: {path}: {len(fields)} columns in '{fields[0]}', not {len(COLUMNS)}")
            attempts.append(dict(zip(COLUMNS, fields)))
    return attempts


# ----------------------------------------------------------------------------
# Work folder
# ----------------------------------------------------------------------------

def prepare(attempt, build):
    work = os.path.join(build, attempt["name"])
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for copy in ("rtl", "frozen"):
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(work, copy))
    with open(os.path.join(CASES, attempt["patch"])) as patch:
        applied = subprocess.run(["patch", "-s", "-p1", "-d", work], stdin=patch, capture_output=True, text=True)
    if applied.returncode != 0:
        return work, f"patch {attempt['patch']} failed: {applied.stdout.strip()} {applied.stderr.strip()}"
    # A script of tools/ takes its settings from the task's folder
    settings = attempt["task"] if attempt["script"].startswith("tools/") else attempt["script"]
    folder = settings.split("/")[0]
    shutil.copytree(os.path.join(CASES, folder), os.path.join(work, "check"))
    shutil.copytree(os.path.join(CASES, "common"), os.path.join(work, "common"))
    shutil.copytree(os.path.join(ROOT, "sim"), os.path.join(work, "sim"))
    return work, None


def command(attempt, cpu):
    script = os.path.basename(attempt["script"])
    task = [] if attempt["task"] == "-" else [attempt["task"]]
    if attempt["script"].startswith("tools/"):
        tool = ["bash", os.path.join(ROOT, attempt["script"]), os.path.basename(attempt["task"])]
    elif script.endswith(".sby"):
        tool = ["sby", "-f", script] + task
    elif script.endswith(".ys"):
        tool = ["yosys", "-s", script]
    elif script.endswith(".sh"):
        tool = ["bash", script] + task
    else:
        tool = [os.path.join(ROOT, attempt["script"])] + task
    return ["timeout", "--kill-after=10", attempt["seconds"], "taskset", "-c", str(cpu)] + tool


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def last_frame(text):
    frames = re.findall(r"engine_\d+(?:\.\w+)?: +(\d+) *[:+]", text)
    frames += re.findall(r"(?:Checking|Assuming) assertions in step (\d+)", text)
    frames += re.findall(r"^ *(\d+) *: .*sec", text, re.M)
    return max(int(frame) for frame in frames) if frames else None


def counterexample(kind, frame):
    return f"{'fails' if kind == 'property' else 'not equivalent'} at frame {frame}"


def sby_result(attempt, text):
    done = re.search(r"DONE \((PASS|FAIL|UNKNOWN|ERROR)", text)
    if not done:
        return None
    status = done.group(1)
    if status == "ERROR":
        return "error"
    if attempt["kind"] == "cover":
        steps = [int(step) for step in re.findall(r"[Rr]eached cover statement.*? step (\d+)", text)]
        if status == "PASS" and steps:
            return f"reached at frame {max(steps)}"
        return "not reached" if status == "FAIL" else "error"
    if status == "PASS":
        if attempt["engine"].split()[-1] in ("bmc", "bmc3"):
            return f"undecided (no difference in {attempt['frames']} frames)"
        return "proved"
    if status == "FAIL":
        steps = re.findall(r"failed assertion .* step (\d+)", text)
        steps += re.findall(r"was asserted in frame (\d+)", text)
        frame = min(int(step) for step in steps) if steps else last_frame(text)
        return counterexample(attempt["kind"], frame)
    return "undecided"


def yosys_result(attempt, text):
    status = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if status:
        proven, unproven = map(int, status[-1])
        if unproven == 0:
            return f"proved ({proven} of {proven} cells)"
        return f"undecided ({unproven} of {proven + unproven} cells unproven)"
    if "Induction step proven: SUCCESS!" in text:
        return "proved"
    failed = re.search(r"failed in step (\d+)|SAT proof finished - model found: FAIL|base case .* fail", text, re.I)
    if "temporal induction proof finished" in text.lower() or "Reached maximum number of time steps" in text:
        if failed:
            return counterexample(attempt["kind"], failed.group(1) or "?")
        return f"undecided (induction fails up to {attempt['frames']} steps)"
    return None


def parse(attempt, text, status, seconds):
    timed_out = status in (124, 137)
    script = attempt["script"]
    result = None
    explicit = re.findall(r"^result: (.+)$", text, re.M)
    if explicit:
        result = explicit[-1].strip()
    elif not timed_out and script.endswith(".sby"):
        result = sby_result(attempt, text)
    elif not timed_out and script.endswith(".ys"):
        result = yosys_result(attempt, text)
    if timed_out and (result is None or result.startswith("undecided")):
        frame = last_frame(text)
        result = f"undecided at {attempt['seconds']} s" + (f" (frame {frame})" if frame is not None else "")
    if result is None:
        result = f"error (exit {status})"
    return result


def matches(expected, result):
    if result.startswith("error"):
        return False
    if expected in ("proved", "undecided", "reached"):
        return result.startswith(expected)
    if expected in ("not equivalent", "fails"):
        return result.startswith(expected)
    if expected.startswith("count "):
        return result.startswith("count ") and set(expected.split()[1:]) <= set(result.split()[1:])
    return result == expected


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run(attempt, build, cpus):
    cpu = cpus.get()
    start = time.time()
    try:
        work, problem = prepare(attempt, build)
        log_path = os.path.join(work, "run.log")
        if problem:
            return attempt, f"error ({problem})", time.time() - start, log_path
        environment = dict(os.environ, TMPDIR="/tmp", PROOF_ROOT=ROOT, PROOF_CPU=str(cpu))
        with open(log_path, "w") as log:
            status = subprocess.run(command(attempt, cpu), cwd=os.path.join(work, "check"), stdout=log,
                                    stderr=subprocess.STDOUT, env=environment).returncode
        elapsed = time.time() - start
        with open(log_path, errors="replace") as log:
            text = log.read()
        return attempt, parse(attempt, text, status, elapsed), elapsed, log_path
    finally:
        cpus.put(cpu)


def main():
    parser = argparse.ArgumentParser(description="Rerun the proof attempts of the mutant survivors")
    parser.add_argument("--cpus", default="10-14")
    parser.add_argument("--only", default="")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "proofs"))
    parser.add_argument("--attempts", default=os.path.join(CASES, "attempts.tsv"))
    options = parser.parse_args()

    attempts = read_attempts(options.attempts)
    if options.only:
        wanted = set(options.only.replace(",", " ").split())
        unknown = wanted - {attempt["name"] for attempt in attempts}
        if unknown:
            sys.exit(f"proofs: no attempt named {', '.join(sorted(unknown))}")
        attempts = [attempt for attempt in attempts if attempt["name"] in wanted]

    # Longest bounds start first, one attempt per core
    attempts.sort(key=lambda attempt: -int(attempt["seconds"]))
    cores = cpu_list(options.cpus)[:5]
    cpus = queue.Queue()
    for cpu in cores:
        cpus.put(cpu)
    os.makedirs(options.build, exist_ok=True)

    failures = 0
    rows = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(cores)) as pool:
        futures = [pool.submit(run, attempt, options.build, cpus) for attempt in attempts]
        for future in concurrent.futures.as_completed(futures):
            attempt, result, elapsed, log_path = future.result()
            good = matches(attempt["expected"], result)
            failures += not good
            verdict = "matches" if good else f"DIFFERS from stated '{attempt['expected']}'"
            print(f"{attempt['name']:<22} {result:<46} {elapsed:7.1f} s  {verdict}", flush=True)
            rows.append((attempt["name"], result, f"{elapsed:.1f}", attempt["expected"], "yes" if good else "no"))

    with open(os.path.join(options.build, "summary.tsv"), "w") as summary:
        summary.write("name\tresult\tseconds\texpected\tmatches\n")
        for row in sorted(rows):
            summary.write("\t".join(row) + "\n")
    if failures:
        print(f"PROOFS FAIL: {failures} of {len(attempts)} attempts erred or differ from the stated result")
        return 1
    print(f"PROOFS PASS: {len(attempts)} attempts, each as stated")
    return 0


if __name__ == "__main__":
    sys.exit(main())
