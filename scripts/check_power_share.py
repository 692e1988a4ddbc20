#!/usr/bin/env python3
# ============================================================================
# check_power_share.py : partition power in a top's mode configuration
# ============================================================================

import argparse
import json
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the partition's power run")
    parser.add_argument("--config", required=True, help="the top's configuration for the same mode")
    parser.add_argument("--macro", default="raim_port")
    parser.add_argument("--tolerance", type=float, default=0.01, help="mW")
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        measured = report["checks"]["power"]["figures"]["power_mw"]["value"]
        status = report["checks"]["power"]["status"]
    except (OSError, KeyError, ValueError) as error:
        print(f"check_power_share: FAIL, no power figure in {args.report} ({error})")
        return 1

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        stated = float(config["power"]["macro_mw"][args.macro])
    except (OSError, KeyError, ValueError, TypeError) as error:
        print(f"check_power_share: FAIL, no power.macro_mw.{args.macro} in {args.config} ({error})")
        return 1

    if status != "pass":
        print(f"check_power_share: FAIL, the partition's power check says {status}")
        return 1
    if abs(measured - stated) > args.tolerance:
        print(f"check_power_share: FAIL, {args.config} counts {args.macro} at {stated} mW, its run gives {measured:.3f} mW")
        return 1
    print(f"check_power_share: PASS, {args.macro} at {stated} mW, its run gives {measured:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
