# ============================================================================
# verdict.py : PASS, OPEN or FAIL of an own check
# ============================================================================

import pathlib


def pending_keys(path):
    """Keys of the project's own rows, those without a colon."""
    keys = set()
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line[0].isspace():
            raise ValueError(f"{path}:{number}: row starts with a space")
        key = line.split()[0]
        if ":" not in key:
            keys.add(key)
    return keys


def decide(name, figure, misses, errors, key, pending):
    """Print the verdict line of a check and return it with its exit status.

    A miss whose key stands in the pending list is open. A check that could
    not measure or judge fails, whatever the list holds.
    """
    try:
        listed = key in pending_keys(pending)
        unread = None
    except (OSError, ValueError) as error:
        listed, unread = False, f"no pending list ({error})"

    if errors:
        verdict, detail = "FAIL", f"{figure}; not judged: {'; '.join(errors)}"
    elif not misses:
        verdict, detail = "PASS", figure
        if listed:
            print(f"note: pending row {key} names no miss of {name} and should be removed")
    else:
        verdict = "OPEN" if listed else "FAIL"
        reason = f"pending {key}" if listed else unread or f"{key} is not in {pending}"
        detail = f"{figure}; {'; '.join(misses)}; {reason}"

    line = f"{verdict} {name}: {detail}"
    print(line)
    return line, 1 if verdict == "FAIL" else 0


def record(line, path):
    target = pathlib.Path(path)
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(line + "\n")
