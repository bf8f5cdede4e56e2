import pathlib
import re
import sys

FIGURE = re.compile(r"^\s*FIGURE\s+(\S+)\s+(\S+)\s*$")


class CheckError(Exception):
    pass


def read_text(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path.read_text(errors="replace")


def tool_status(path):
    """Exit status that the make rule wrote beside a tool's log."""
    text = read_text(path).strip()
    if not text.lstrip("-").isdigit():
        raise CheckError(f"unreadable status in {path}: {text!r}")
    return int(text)


def read_figures(text):
    figures = {}
    for line in text.splitlines():
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


def number(figures, name, source):
    if name not in figures:
        raise CheckError(f"no FIGURE {name} in {source}")
    try:
        return float(figures[name])
    except ValueError:
        raise CheckError(f"FIGURE {name} in {source} is not a number: {figures[name]}")


def figure(name, value):
    if isinstance(value, float):
        value = f"{value:.4g}" if abs(value) < 1e4 else f"{value:.0f}"
    print(f"FIGURE {name} {value}")


def run(check, name):
    """Runs check(), which returns a list of misses; any exception is a failure too."""
    try:
        misses = check()
    except CheckError as error:
        misses = [str(error)]
    except Exception as error:
        misses = [f"{type(error).__name__}: {error}"]
    for miss in misses:
        print(f"{name}: {miss}")
    print(f"{'FAIL' if misses else 'PASS'} {name}")
    sys.exit(1 if misses else 0)
