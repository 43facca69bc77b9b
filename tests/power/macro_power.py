#!/usr/bin/env python3
# ============================================================================
# macro_power.py : the top's partition power against the partition's run
# ============================================================================
#
# The top's sign-off counts each partition with the power that
# signoff/himlung_rtp.toml states (power.macro_mw.rtp_partition).  That
# figure must be the partition's own sign-off figure on the same workload
# and layout.  This check reads the partition's last whole run
# (build/signoff/rtp_partition/report.json), requires every input file that
# the run recorded to have the same content in this checkout, and fails
# when the two powers differ by more than 1% of the partition's figure.
# It prints MACRO-POWER PASS or MACRO-POWER FAIL as its last line.

import argparse
import hashlib
import json
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOLERANCE = 0.01


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stated_power(config_path, macro):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    try:
        value = config["power"]["macro_mw"][macro]
    except KeyError:
        raise CheckError(f"{config_path} states no power.macro_mw.{macro}")
    if not isinstance(value, (int, float)) or value <= 0:
        raise CheckError(f"{config_path}: power.macro_mw.{macro} is not a positive number")
    return float(value)


def measured_power(report_path):
    if not os.path.isfile(report_path):
        raise CheckError(f"no report {report_path}: run the partition's whole sign-off first")
    with open(report_path) as stream:
        report = json.load(stream)
    try:
        figure = report["figures"]["power_mw"]
        inputs = report["inputs"]
    except (KeyError, TypeError):
        raise CheckError(f"{report_path} has no power_mw figure or no input list")
    value = figure["value"] if isinstance(figure, dict) else figure
    if not isinstance(value, (int, float)) or value <= 0:
        raise CheckError(f"{report_path}: power_mw is not a positive number")
    if not isinstance(inputs, dict) or not inputs:
        raise CheckError(f"{report_path}: empty input list")
    return float(value), inputs, report.get("verdict")


def changed_inputs(inputs):
    changed = []
    for path, digest in sorted(inputs.items()):
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full):
            changed.append(f"{path} (missing)")
        elif sha256(full) != digest:
            changed.append(f"{path} (content differs)")
    return changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff/himlung_rtp.toml"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build/signoff/rtp_partition/report.json"))
    parser.add_argument("--macro", default="rtp_partition")
    arguments = parser.parse_args()

    try:
        stated = stated_power(arguments.config, arguments.macro)
        measured, inputs, verdict = measured_power(arguments.report)
        changed = changed_inputs(inputs)
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"macro_power: {error}")
        print("MACRO-POWER FAIL")
        return 1

    print(f"partition run   {arguments.report} (verdict {verdict}, {len(inputs)} inputs)")
    print(f"measured        {measured:.3f} mW")
    print(f"stated at top   {stated:.3f} mW ({arguments.config})")
    deviation = (stated - measured) / measured
    print(f"deviation       {100 * deviation:+.2f}% (limit {100 * TOLERANCE:.0f}%)")
    failed = False
    if changed:
        failed = True
        print(f"the partition's run read other inputs than this checkout holds ({len(changed)}):")
        for line in changed[:10]:
            print(f"  {line}")
    if abs(deviation) > TOLERANCE:
        failed = True
        print(f"the top states {stated:.3f} mW where the partition's run measured {measured:.3f} mW")
    print("MACRO-POWER FAIL" if failed else "MACRO-POWER PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
