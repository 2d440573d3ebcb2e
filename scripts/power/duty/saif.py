"""Reader of the simulator's SAIF files: the nets of one instance scope with their T1 and TC."""

import re

NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) .*\(TC (\d+)\)")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)")
DURATION = re.compile(r"^\(DURATION (\d+)\)")


class SaifError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_saif(path, scope):
    """Returns the duration and, for every net directly in the scope (a list of instance names), (T1, TC)."""
    duration = None
    nets = {}
    stack = []
    depth = 0
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise SaifError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            match = DURATION.match(line)
            if match:
                duration = int(match.group(1))
            match = INSTANCE.match(line)
            if match:
                stack.append((unescape(match.group(1)), depth))
            elif [name for name, _ in stack] == scope:
                match = NET.match(line)
                if match:
                    nets[unescape(match.group(1))] = (int(match.group(3)), int(match.group(4)))
            depth += line.count("(") - line.count(")")
            while stack and depth <= stack[-1][1]:
                stack.pop()
    if depth != 0:
        raise SaifError(f"{path}: the file ends inside a block, so it is cut short")
    if not duration:
        raise SaifError(f"{path}: no duration")
    if not nets:
        raise SaifError(f"{path}: no nets in {'/'.join(scope)}")
    return duration, nets
