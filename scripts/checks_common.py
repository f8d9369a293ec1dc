"""Shared parts of the sign-off scripts"""

import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "scripts"
DESIGN = "efi_slice"
BUILD = ROOT / "build" / DESIGN
WORK = ROOT / os.environ.get("OWN_CHECKS_WORK", "build/own_checks")
STAGES = ("final", "route", "cts", "place")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "capture")


def kit_dir():
    if "PLATFORM_DIR" in os.environ:
        return Path(os.environ["PLATFORM_DIR"])
    return Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"


def say(name, text):
    print(f"{name}: {text}", flush=True)


def latest_def():
    """Return the DEF of the latest stage that exists, from final back to place."""
    for stage in STAGES:
        path = BUILD / stage / f"{DESIGN}.def"
        if path.exists():
            return path
    return None


def content_key(*paths, extra=""):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()[:16]


def run(name, command, log, env=None, cwd=ROOT):
    """Run a command into a log and return its exit code."""
    started = time.time()
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                env={**os.environ, **(env or {})})
    say(name, f"{Path(command[0]).name} finished in {time.time() - started:.0f} s (exit {result.returncode}), "
        f"log {log.relative_to(ROOT) if log.is_relative_to(ROOT) else log}")
    return result.returncode


def openroad(name, script, log, env):
    command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-no_splash", "-exit", str(script)]
    return run(name, command, log, env={"PLATFORM_DIR": str(kit_dir()), **env})


def provenance(layout):
    """Return comment lines naming the layout, the commit and the command behind a report."""
    layout = Path(layout)
    shown = layout.relative_to(ROOT) if layout.is_absolute() and layout.is_relative_to(ROOT) else layout
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(layout.stat().st_mtime))
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "diff", "--name-only", "HEAD", "--", "scripts", "constraints"], cwd=ROOT,
                                 capture_output=True, text=True, check=True).stdout.split()
        if changed:
            commit += " with local changes to " + ", ".join(changed)
    except (OSError, subprocess.CalledProcessError):
        commit = "unknown"
    script = Path(sys.argv[0]).resolve()
    script = script.relative_to(ROOT) if script.is_relative_to(ROOT) else script
    command = " ".join(["python3", str(script)] + sys.argv[1:])
    return [f"# layout {shown}, content key {content_key(layout)}, written {written} UTC",
            f"# checks at commit {commit}",
            f"# made by {command}"]


def verdict(name, faults, passed_text):
    """Print the closing line and return the exit code."""
    if faults:
        for fault in faults:
            say(name, f"fault: {fault}")
        say(name, f"FAIL ({len(faults)} faults)")
        return 1
    say(name, f"PASS ({passed_text})")
    return 0


def read_lef_masters(paths):
    """Return the size and class of each macro and site in LEF files."""
    masters = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "class": ""}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return masters


def kit_masters():
    kit = kit_dir()
    lefs = sorted((kit / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    lefs += [kit / "lef" / f"{macro}.lef" for macro in ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")]
    return read_lef_masters(lefs)


def core_box(design, masters):
    """Return the core as the bounding box of the rows, in um."""
    boxes = []
    for row in design["rows"]:
        x, y, count, step = int(row[3]), int(row[4]), int(row[7]), int(row[11])
        height = masters[row[2]]["size"][1] * design["dbu"]
        boxes.append((x, y, x + count * step, y + height))
    return [value / design["dbu"] for value in (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                                max(box[2] for box in boxes), max(box[3] for box in boxes))]


def read_def(path, nets=None):
    """Read die, rows and components of a DEF, and the wiring of the nets named in the set 'nets'."""
    design = {"components": {}, "rows": [], "wiring": {}}
    section = None
    record = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:] == [section]:
                section = None
                continue
            if section == "COMPONENTS":
                record.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(record)
                    record = []
                    fields = text.split()
                    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
                    design["components"][fields[1]] = {
                        "master": fields[2],
                        "placed": placed.group(1) if placed else None,
                    }
            elif section == "NETS" and nets is not None:
                if words[0] == "-":
                    record = [line] if words[1] in nets else []
                elif record:
                    record.append(line)
                if record and line.rstrip().endswith(";"):
                    text = " ".join(record)
                    design["wiring"][text.split()[1]] = text
                    record = []
    return design
