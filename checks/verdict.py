# -----------------------------------------------------------------------------
# verdict.py : pass, fail or open against signoff/pending
# -----------------------------------------------------------------------------

import fnmatch
import pathlib

RULE = ("rule: a failure whose key is listed in signoff/pending is OPEN, the exit is 0 only when "
        "every failure is listed, and a listed row under which nothing fails is a failure")


def listed_keys(pending, check):
    path = pathlib.Path(pending)
    if not path.exists():
        return []
    keys = []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0].startswith(check + "."):
            keys.append(fields[0])
    return keys


def judge(check, results, pending):
    """Prints one line per (key, passed, text) and returns the exit code."""
    patterns = listed_keys(pending, check)
    print(RULE)
    failed = 0
    opened = 0
    used = set()
    for key, passed, text in results:
        matches = [pattern for pattern in patterns if fnmatch.fnmatchcase(key, pattern)]
        if passed:
            state = "PASS"
        elif matches:
            state = "OPEN"
            opened += 1
            used.update(matches)
        else:
            state = "FAIL"
            failed += 1
        print(f"{state:4}  {key:44}  {text}")
    for pattern in patterns:
        if pattern not in used:
            print(f"FAIL  {pattern:44}  listed in signoff/pending, but nothing under it fails")
            failed += 1
    if not results:
        print(f"FAIL  {check:44}  nothing was measured")
        failed += 1
    verdict = "FAIL" if failed else "OPEN" if opened else "PASS"
    print(f"{check}: {verdict}, {len(results)} items, {failed} failed, {opened} open")
    return 1 if failed else 0
