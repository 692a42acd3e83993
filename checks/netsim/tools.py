# ============================================================================
# tools.py : level settings and tool runs for the netlist checks
# ============================================================================

import os
import shutil
import signal
import subprocess
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

LEVELS = {
    "slice": {
        "top":    "slice",
        "setup":  "flow/slice/setup.tcl",
        "blocks": [],
    },
    "top": {
        "top":    "salerno_vse",
        "setup":  "flow/salerno_vse/setup.tcl",
        "blocks": ["slice"],
    },
}


class RunError(Exception):
    pass


def need_tool(name):
    if shutil.which(name) is None:
        raise RunError("%s is not on PATH" % name)


def need_file(path, what):
    if not os.path.isfile(path):
        raise RunError("%s %s does not exist" % (what, path))


# A tool's output goes to its log. A time-out, a crash or a non-zero exit
# stops the check with the log's last lines. The tool runs in a process
# group of its own, so that a time-out also ends the compilers it started.
def run(command, log, timeout, check=True):
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise RunError("%s timed out after %d s (log %s)" % (os.path.basename(command[0]), timeout, log))
    seconds = time.time() - start
    if check and code != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-8:]
        raise RunError("%s exited with %d (log %s):\n  %s"
                       % (os.path.basename(command[0]), code, log, "\n  ".join(tail)))
    return seconds, code
