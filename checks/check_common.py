import os
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = Path(os.environ.get("CHECK_WORK", ROOT / "build" / "checks"))
FLOW_RESULTS = Path(os.environ.get("FLOW_RESULTS", ROOT / "build/flow/results/asap7/torun_ntt/base"))
FLOW_REPORTS = Path(os.environ.get("FLOW_REPORTS", ROOT / "build/flow/reports/asap7/torun_ntt/base"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


class CheckError(Exception):
    pass


def run(command, log, timeout, cwd=None, env=None):
    """Run a command into a log, and fail on a nonzero exit or a time-out."""
    merged = dict(os.environ)
    merged.update(env or {})
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd, env=merged)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}:\n" + "\n".join(tail))
    return Path(log).read_text(errors="replace")


def finish(name, figure, value, passed, details=()):
    for line in details:
        print(line)
    print(f"FIGURE {figure} {value}")
    print(f"{'PASS' if passed else 'FAIL'} {name}")
    sys.exit(0 if passed else 1)


def main(name, body):
    """Run a check body; any error is a failure of the check."""
    try:
        body()
    except CheckError as error:
        print(f"ERROR {name}: {error}")
        print(f"FAIL {name}")
        sys.exit(2)
    except Exception as error:
        print(f"ERROR {name}: {type(error).__name__}: {error}")
        print(f"FAIL {name}")
        sys.exit(2)


def rtl_file_list(bench, folder):
    """The RTL with the package first, the project's own models, then the bench."""
    rtl = Path(os.environ.get("CHECK_RTL", ROOT / "rtl"))
    package = rtl / "torun_pkg.sv"
    if not package.exists():
        raise CheckError(f"no {package}")
    files = [package, *sorted(path for path in rtl.glob("*.sv") if path != package),
             ROOT / "tb/models/icg_model.sv", ROOT / "tb/models/fakeram7_256x256.sv", ROOT / bench]
    for path in files:
        if not path.exists():
            raise CheckError(f"no {path}")
    folder.mkdir(parents=True, exist_ok=True)
    listing = folder / "files.f"
    listing.write_text("".join(f"{path}\n" for path in files))
    return listing


def simulator_command(listing, top, plusargs=()):
    """The simulator's command line from the template that the tools' make include exports."""
    template = os.environ.get("SIM_RUN")
    if not template:
        raise CheckError("SIM_RUN is not set (make exports it)")
    return shlex.split(template.format(files=listing, top=top, params="", plusargs=" ".join(plusargs)))
