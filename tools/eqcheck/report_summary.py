#!/usr/bin/env python3
import json
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: report_summary.py REPORT")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        registers = report.get("registers") or {}
        unpaired = registers.get("unpaired") or ["-", "-"]
        opened = report.get("opened_count") or ["-", "-"]
        comparison = report["comparison"]
        print("verdict %s (exit %s), mode %s" % (report["verdict"], report["exit_code"], report["mode"]["strictness"]))
        print("registers and clock gates paired %s, unpaired %s in the golden and %s in the candidate"
              % (registers.get("paired", "-"), unpaired[0], unpaired[1]))
        print("clock gates standing for enables %s in the golden and %s in the candidate" % tuple(opened))
        print("compare points %s of %s compared" % (comparison["compare_points_compared"], comparison["compare_points_comparable"]))
        print("wall %.1f s, cpu %.1f s, peak %d MB" % (report["resources"]["wall_s"], report["resources"]["cpu_s"],
                                                      report["resources"]["peak_rss_mb"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("report_summary.py: %s: %s" % (sys.argv[1], error))


if __name__ == "__main__":
    main()
