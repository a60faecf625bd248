# ==============================================================================
# check_report.py : item and verdict lines of the view checks
# ==============================================================================

import sys


class Report:
    def __init__(self):
        self.items = 0
        self.failures = 0

    def item(self, passed, name, text):
        self.items += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {name:<34} {text}")

    def finish(self):
        print(f"SUMMARY {self.failures} of {self.items} items failed")
        sys.exit(1 if self.failures else 0)
