#!/usr/bin/env python3
import re
import sys

# each log ends with "session exit N", appended by the runner
EXIT = re.compile(r"^session exit (\d+)$")


def main():
    if len(sys.argv) < 3:
        print("usage: check_summary.py NAME LOG...", file=sys.stderr)
        return 2
    name, logs = sys.argv[1], sys.argv[2:]
    verdict_line = re.compile(r"^(?:CHECK %s|PART %s (\S+)) (PASS|FAIL) ?(.*)$" % (re.escape(name), re.escape(name)))
    passed = True
    figures = []
    for log in logs:
        try:
            with open(log, encoding="utf-8", errors="replace") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            passed = False
            figures.append("%s: %s" % (log, error.strerror))
            continue
        shown = [line for line in lines if line.startswith(("fail:", "error:", "note:", "ERROR"))]
        for line in shown[:20]:
            print(line)
        if len(shown) > 20:
            print("(%d more lines in %s)" % (len(shown) - 20, log))
        verdicts = [match for match in map(verdict_line.match, lines) if match]
        exits = [int(match.group(1)) for match in map(EXIT.match, lines) if match]
        if len(verdicts) != 1:
            passed = False
            figures.append("%s ended without a verdict" % log)
            continue
        part, result, figure = verdicts[0].groups()
        if result != "PASS" or exits != [0]:
            passed = False
        if exits and exits[0] != 0 and result == "PASS":
            figure += " (session exit %d)" % exits[0]
        figures.append(figure if part is None else "%s %s" % (part, figure))
    print("CHECK %s %s %s" % (name, "PASS" if passed else "FAIL", "; ".join(figures)))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
