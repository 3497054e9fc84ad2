#!/usr/bin/env python3
"""clk_dsp period of each sign-off configuration against its own grade file"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tests"))
from grade import ROOT, GradeError, dsp_period_ns

SDC_CLOCKS = ROOT / "scripts/sdc_clocks.tcl"
TOLERANCE_NS = 1e-6
LOG_TOLERANCE_NS = 0.001
LOG_PERIOD = re.compile(r"(?<![\w])(?:clk_)?dsp (?:functional )?period ([\d.]+) ns")


class Check:
    def __init__(self, config):
        self.config = config
        self.passed = 0
        self.failed = 0

    def passes(self, item, text):
        print(f"grade: pass {item}: {text}", flush=True)
        self.passed += 1

    def fails(self, item, text):
        print(f"grade: FAIL {item}: {text}", flush=True)
        self.failed += 1


def project_path(text):
    return Path(text) if Path(text).is_absolute() else ROOT / text


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def load_configuration(path, seen=None):
    """The configuration and its included files, each as (path text, table)."""
    seen = seen or set()
    resolved = project_path(path).resolve()
    if resolved in seen:
        raise ValueError(f"{path} includes itself")
    seen.add(resolved)
    table = tomllib.loads(project_path(path).read_text())
    files = [(path, table)]
    included = table.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        files += load_configuration(name, seen)
    return files


def check_design(check, name, grade):
    item = f"design {name}"
    try:
        clocks = json.loads(project_path(name).read_text()).get("clocks")
    except (OSError, ValueError) as error:
        check.fails(item, f"cannot be read ({error})")
        return
    entries = [clock for clock in clocks or [] if isinstance(clock, dict) and clock.get("port") == "clk_dsp"]
    if len(entries) != 1:
        check.fails(item, f"{len(entries)} clk_dsp entries, expected 1")
        return
    period = entries[0].get("period_ns")
    target = entries[0].get("target_ns")
    if not is_number(period) or not is_number(target):
        check.fails(item, f"clk_dsp period_ns is {period!r} and target_ns {target!r}, both must be numbers")
    elif abs(period - float(grade)) > TOLERANCE_NS or abs(target - float(grade)) > TOLERANCE_NS:
        check.fails(item, f"clk_dsp period_ns {period}, target_ns {target}, the grade is {grade}")
    else:
        check.passes(item, f"clk_dsp period_ns {period}, target_ns {target}")


def check_sdc(check, mode, name, grade):
    item = f"mode {mode} {name}"
    tclsh = os.environ.get("TCLSH") or shutil.which("tclsh")
    if not tclsh:
        check.fails(item, "no tclsh to evaluate it")
        return
    path = project_path(name)
    if not path.is_file():
        check.fails(item, "no such file")
        return

    # Evaluate the SDC with stubs for every timer command
    try:
        done = subprocess.run([tclsh, str(SDC_CLOCKS), str(path.resolve())], cwd=ROOT, capture_output=True,
                              text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        check.fails(item, f"cannot be evaluated ({error})")
        return
    if done.returncode != 0:
        reason = done.stderr.strip().splitlines()[0] if done.stderr.strip() else f"exit {done.returncode}"
        check.fails(item, f"cannot be evaluated ({reason})")
        return

    # Find the clk_dsp that it creates
    periods = []
    for line in done.stdout.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "create_clock" and words[1] == "clk_dsp":
            periods.append(words[2])
    if not periods:
        check.fails(item, "creates no clk_dsp")
    elif len(periods) > 1:
        check.fails(item, f"creates clk_dsp {len(periods)} times, at {', '.join(periods)} ns")
    else:
        try:
            period = float(periods[0])
        except ValueError:
            check.fails(item, f"creates clk_dsp with the period '{periods[0]}', not a number")
            return
        if abs(period - float(grade)) > TOLERANCE_NS:
            check.fails(item, f"creates clk_dsp at {periods[0]} ns, the grade is {grade}")
        else:
            check.passes(item, f"creates clk_dsp at {periods[0]} ns")


def check_limits(check, files, grade):
    found = 0
    for name, table in files:
        clocks = table.get("timing", {}).get("clock", [])
        for clock in clocks:
            names = clock.get("name", [])
            if "clk_dsp" not in ([names] if isinstance(names, str) else names):
                continue
            found += 1
            item = f"limits {name}"
            period = clock.get("period_ns")
            if not is_number(period):
                check.fails(item, f"clk_dsp period_ns is {period!r}, not a number")
            elif float(grade) > period + TOLERANCE_NS:
                check.fails(item, f"clk_dsp period_ns {period} is below the grade's {grade}")
            else:
                check.passes(item, f"clk_dsp period_ns {period}, at least the grade's {grade}")
    if not found:
        check.fails(f"limits of {check.config}", "no clk_dsp period_ns in the configuration or its includes")


def check_goals(check, files, grade):
    found = 0
    for name, table in files:
        for goal in table.get("goal", []):
            if goal.get("figure") != "period_clk_dsp_ns":
                continue
            found += 1
            item = f"goal period_clk_dsp_ns in {name}"
            ceiling = goal.get("max")
            if not is_number(ceiling):
                check.fails(item, f"max is {ceiling!r}, not a number")
            elif float(grade) > ceiling + TOLERANCE_NS:
                check.fails(item, f"max {ceiling} is below the grade's {grade}")
            else:
                check.passes(item, f"max {ceiling}, at least the grade's {grade}")
    if not found:
        print(f"grade: no goal period_clk_dsp_ns in {check.config}", flush=True)


def check_logs(check, paths, grade):
    for path in paths:
        given = Path(path)
        logs = sorted(given.rglob("*.log")) if given.is_dir() else [given]
        seen = 0
        for log in logs:
            try:
                periods = LOG_PERIOD.findall(log.read_text(errors="replace"))
            except OSError as error:
                check.fails(f"log {log}", f"cannot be read ({error})")
                continue
            if not periods:
                if given.is_dir():
                    continue
                check.fails(f"log {log}", "prints no clk_dsp period")
                continue
            seen += 1
            wrong = [period for period in periods if abs(float(period) - float(grade)) > LOG_TOLERANCE_NS]
            if wrong:
                check.fails(f"log {log}", f"ran clk_dsp at {wrong[0]} ns, the grade is {grade}")
            else:
                check.passes(f"log {log}", f"ran clk_dsp at {periods[0]} ns")
        if given.is_dir() and not seen:
            check.fails(f"logs {given}", "no log that prints a clk_dsp period")


def check_configuration(config, grade_path, logs):
    check = Check(config)
    check_items(check, config, grade_path, logs)
    print(f"grade: {config}: {check.passed} passed, {check.failed} failed", flush=True)
    return check


def check_items(check, config, grade_path, logs):
    try:
        grade = dsp_period_ns(project_path(grade_path))
    except GradeError as error:
        check.fails(config, str(error))
        return
    print(f"grade: {config} against {grade_path}, clk_dsp period {grade} ns", flush=True)

    try:
        files = load_configuration(config)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        check.fails(config, f"cannot be read ({error})")
        return

    # Design file
    designs = [table["design"] for _, table in files if "design" in table]
    if len(designs) != 1 or not isinstance(designs[0], str):
        check.fails(config, f"names {len(designs)} design files, expected 1")
    else:
        check_design(check, designs[0], grade)

    # Mode constraints
    modes = [mode for _, table in files for mode in table.get("mode", [])]
    if not modes:
        check.fails(config, "names no [[mode]]")
    for mode in modes:
        sdcs = mode.get("sdc", [])
        sdcs = [sdcs] if isinstance(sdcs, str) else sdcs
        if not sdcs:
            check.fails(f"mode {mode.get('name')}", "names no SDC")
        for sdc in sdcs:
            check_sdc(check, mode.get("name"), sdc, grade)

    check_limits(check, files, grade)
    check_goals(check, files, grade)
    check_logs(check, logs, grade)


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="example: check_grade.py signoff/milnthorpe_demod_90.toml=constraints/grade90/grade.tcl; "
               "paths in a configuration are taken from the project's root, as sign-off takes them")
    parser.add_argument("configurations", nargs="+", metavar="CONFIG=GRADE",
                        help="sign-off configuration and the grade file that it must match")
    parser.add_argument("--sim-logs", nargs="+", action="extend", default=[], metavar="[CONFIG=]PATH",
                        help="simulation logs or folders of them, for the configuration named before '=' "
                             "(it may be left out when only one configuration is given)")
    arguments = parser.parse_args()

    pairs = []
    for argument in arguments.configurations:
        config, _, grade_path = argument.partition("=")
        if not config or not grade_path:
            parser.error(f"'{argument}' is not CONFIG=GRADE")
        pairs.append((config, grade_path))

    # Give each log path to its configuration
    logs = {config: [] for config, _ in pairs}
    for argument in arguments.sim_logs:
        config, _, path = argument.partition("=")
        if config in logs and path:
            logs[config].append(path)
        elif len(pairs) == 1:
            logs[pairs[0][0]].append(argument)
        else:
            parser.error(f"--sim-logs '{argument}' names none of the configurations before '='")

    checks = [check_configuration(config, grade_path, logs[config]) for config, grade_path in pairs]
    passed = sum(check.passed for check in checks)
    failed = sum(check.failed for check in checks)
    counted = "1 configuration" if len(checks) == 1 else f"{len(checks)} configurations"
    print(f"grade: {counted}, {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
