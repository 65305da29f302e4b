"""Writes a generated file, or with check set fails unless the committed copy equals it."""
import sys


def write_or_check(path, text, check, tool, differs, matches, wrote):
    if check:
        try:
            with open(path) as handle:
                current = handle.read()
        except OSError as error:
            sys.exit(f"{tool}: {error}")
        if current != text:
            sys.exit(f"{tool}: {differs}")
        print(f"{tool}: {matches}")
        return
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{tool}: {wrote}")
