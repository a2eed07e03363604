#!/usr/bin/env python3
import argparse
import json
import re
import sys

SCALE = 1.25
LIMIT_PCT = 3.0


def rail_drops(path):
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    rounding = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        if item.get("status") == "error":
            raise ValueError(f"{path}: {item['name']} did not run: {item.get('text', '')}")
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: cannot read the drop in {item['name']}: {item.get('text', '')!r}")
        drops[match.group(1)] = float(value.group(1))
        # the text rounds the drop to the digits it prints
        digits = len(value.group(1).partition(".")[2])
        rounding[match.group(1)] = 0.5 * 10 ** -digits
    if not drops:
        raise ValueError(f"{path}: the ir check measured no rail")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    worst = max(drops, key=drops.get)
    if figure is None or abs(figure - drops[worst]) > rounding[worst] + 1e-9:
        raise ValueError(f"{path}: ir_drop_pct {figure} does not match its rails {drops}")
    return drops


def block_power(config_path, block, report_path):
    """The power that a configuration gives a hardened block, against the block's own run."""
    import tomllib
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    stated = config.get("power", {}).get("macro_mw", {}).get(block)
    if stated is None:
        raise ValueError(f"{config_path} gives {block} no power")
    with open(report_path) as stream:
        measured = json.load(stream).get("figures", {}).get("power_mw")
    if measured is None:
        raise ValueError(f"{report_path} has no power_mw")
    # the configuration states the run's power to two decimals
    return stated, measured, abs(stated - measured) <= 0.005 + 1e-9


def main():
    parser = argparse.ArgumentParser(description="IR drop of the top and a partition added per rail")
    parser.add_argument("--mode", action="append", nargs=3, metavar=("NAME", "TOP", "PARTITION"), required=True,
                        help="a configuration with the report.json of each level")
    parser.add_argument("--block-power", action="append", nargs=3, default=[],
                        metavar=("CONFIG", "BLOCK", "REPORT"),
                        help="a configuration that states a block's power, and the block's own run")
    arguments = parser.parse_args()

    failed = False
    for config_path, block, report_path in arguments.block_power:
        try:
            stated, measured, ok = block_power(config_path, block, report_path)
        except (OSError, ValueError, KeyError, TypeError, ImportError) as error:
            print(f"block power: cannot run: {error}")
            failed = True
            continue
        failed |= not ok
        print(f"block power: {config_path} gives {block} {stated} mW, its run {report_path} measured "
              f"{measured:.3f} mW  {'ok' if ok else 'FAIL, stale'}")
    print(f"{'mode':<7} {'rail':<5} {'top %':>7} {'partition %':>12} {'sum %':>7} {'x1.25 %':>8}  result")
    for mode, top_path, partition_path in arguments.mode:
        try:
            top = rail_drops(top_path)
            partition = rail_drops(partition_path)
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"{mode:<7} cannot run: {error}")
            failed = True
            continue
        if top.keys() != partition.keys():
            print(f"{mode:<7} rails differ: top {sorted(top)}, partition {sorted(partition)}")
            failed = True
            continue
        for rail in sorted(top):
            total = top[rail] + partition[rail]
            scaled = SCALE * total
            ok = scaled <= LIMIT_PCT
            failed |= not ok
            print(f"{mode:<7} {rail:<5} {top[rail]:7.3f} {partition[rail]:12.3f} {total:7.3f} {scaled:8.3f}  "
                  f"{'ok' if ok else f'FAIL, over {LIMIT_PCT}%'}")

    print("ir budget: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
