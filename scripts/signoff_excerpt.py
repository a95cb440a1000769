#!/usr/bin/env python3
import argparse
import json
import sys

# Timing, clock, drop and power items of a sign-off report, one line each,
# for the runs folder.
GROUPS = ("slack", "clocks", "ir", "power")


def main():
    parser = argparse.ArgumentParser(description="Excerpt of a sign-off report.json")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("run", help="run name for the header, such as r10")
    args = parser.parse_args()

    try:
        with open(args.report) as source:
            checks = json.load(source)["checks"]
        lines = []
        for group in GROUPS:
            for item in checks[group]["items"]:
                lines.append(f"{group:8s} {item['status']:5s} {item['name']:32s} {item['text']}")
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"signoff_excerpt: {args.report}: {error}")

    print(f"# Made by scripts/signoff_excerpt.py from the report.json of run {args.run}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
