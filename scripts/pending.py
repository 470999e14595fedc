"""The project's own rows of signoff/pending, and the verdict of an own check against them.

A row's key is a pattern without a colon (sign-off's rows have NAME:CHECK keys). An item that fails
stands as pending only if a row matches it and its figure was read; a row under which nothing fails
is itself a failure, as in sign-off.
"""
import fnmatch


def read_rows(path, prefix):
    """The rows whose keys start with prefix, as {key: reason}; a missing list is an error."""
    rows = {}
    for line in path.read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0] and words[0].startswith(prefix):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def judge(items, rows, source, width):
    """Prints a line for each (key, figure, verdict) and for each unused row; returns the failures.

    verdict is True for a pass, and otherwise False or the reason of the failure as text.
    """
    used = set()
    failed = 0
    for key, figure, verdict in items:
        shown = "-" if figure is None else f"{figure:g}"
        if verdict is True:
            print(f"pass     {key:{width}} {shown}")
            continue
        keys = [row for row in rows if fnmatch.fnmatchcase(key, row)]
        used.update(keys)
        if keys and figure is not None:
            print(f"pending  {key:{width}} {shown}  ({rows[keys[0]]})")
        else:
            print(f"FAIL     {key:{width}} {shown}  {verdict if isinstance(verdict, str) else 'fails'}")
            failed += 1
    for row in sorted(set(rows) - used):
        print(f"FAIL     {row:{width}} listed in {source}, but nothing under it fails")
        failed += 1
    return failed
