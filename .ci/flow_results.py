import json
import os
import sys

# key in signoff/pending (KEY_LEVEL lists a miss of one level alone), metrics file, metric, test, what it measures
RESULTS = [
    ("flow_drc", "5_2_route.json", "detailedroute__route__drc_errors", lambda value: value == 0, "router DRC violations"),
    ("flow_setup", "6_report.json", "finish__timing__setup__ws", lambda value: value >= 0, "setup slack (ps)"),
    ("flow_hold", "6_report.json", "finish__timing__hold__ws", lambda value: value >= 0, "hold slack (ps)"),
]


def pending_keys(path):
    keys = set()
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def main(log_dir, pending_path, level=None):
    listed = pending_keys(pending_path)
    failed = 0
    for key, file_name, metric, test, text in RESULTS:
        if level and f"{key}_{level}" in listed:
            key = f"{key}_{level}"
        path = os.path.join(log_dir, file_name)
        try:
            with open(path) as handle:
                value = json.load(handle)[metric]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {text}: cannot read {metric} from {path} ({error})")
            failed += 1
            continue
        if test(value):
            print(f"PASS {text}: {value}")
        elif key in listed:
            print(f"OPEN {text}: {value}, listed in {pending_path} under {key}")
        else:
            print(f"FAIL {text}: {value}, not listed in {pending_path}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: flow_results.py LOG_DIR PENDING [LEVEL]")
    sys.exit(main(*sys.argv[1:]))
