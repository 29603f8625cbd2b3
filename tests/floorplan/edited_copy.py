"""Runs the floorplan check on a design and on an edited copy of one of its DEFs."""
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def check_command(words):
    command = [word for word in words if word != "--"]
    if not command:
        sys.exit("no check command given")
    return command


def option(command, name):
    """The value that the check's command gives an option, such as --settings."""
    values = [command[i + 1] for i, word in enumerate(command[:-1]) if word == name]
    if not values:
        sys.exit(f"the check command has no {name}")
    return values


def failure(pattern, output):
    found = re.search(r"^FAIL .*(" + pattern + ").*$", output, re.M)
    return found[0] if found else None


def last_line(output):
    return output.strip().splitlines()[-1] if output.strip() else "no output"


def rejected(command, arguments, edited_text, pattern, label):
    """The original must pass that point and the copy must fail on it; arguments(path) gives the check's
    inputs with the edited DEF at path, arguments(None) those of the original."""
    original = subprocess.run(command + arguments(None), capture_output=True, text=True)
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder) / "edited.def"
        copy.write_text(edited_text)
        edited = subprocess.run(command + arguments(str(copy)), capture_output=True, text=True)

    before = original.stdout + original.stderr
    after = edited.stdout + edited.stderr
    print(f"on the original: {last_line(before)}")
    # the original may fail on other points, never on this one
    clean = original.returncode in (0, 1) and not failure(pattern, before)
    if original.returncode not in (0, 1):
        print(f"the check could not run on the original (exit {original.returncode})")
    elif not clean:
        print(f"the original already fails on this point: {failure(pattern, before)}")
    print(f"on the edited copy: {failure(pattern, after) or last_line(after)}")
    passed = clean and edited.returncode == 1 and failure(pattern, after) is not None
    print(f"{label}: {'rejected' if passed else 'NOT rejected (exit %d)' % edited.returncode}")
    print(f"{1 if passed else 0} passed, {0 if passed else 1} failed")
    return 0 if passed else 1
