#!/usr/bin/env python3
"""Reads which windows the drc check draws for each seed, without running the deck.

A sign-off run with --only drc writes the clips of all its windows before
its deck starts. For each seed this starts such a run on one job, waits
until the clips are written and the deck has started on the first of them,
stops the run, and lists the windows of the clips with flow/drc_windows.py
--list. It checks nothing: the seeds that draw the windows still wanted
then get full runs (make fast-drc-cover and the like).

  flow/drc_screen.py CONFIG DEF OUT SEED... [-- signoff run options]

OUT/<seed>.txt gets each seed's list. A run that ends, or writes no clip
within the time allowed, is an error.
"""

import glob
import os
import signal
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
WINDOWS = 124
LIMIT_S = 900


def screen(config, def_path, out, seed, extra):
    folder = os.path.join(out, "run-%s" % seed)
    command = ["signoff", "run", config, "--only", "drc", "-j", "1", "--out", folder] + extra
    if seed != "default":
        command += ["--seed", seed]
    log = open(os.path.join(out, "run-%s.log" % seed), "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
    start = time.time()
    try:
        while True:
            time.sleep(5)
            clips = glob.glob(os.path.join(folder, "drc", "window*.gds"))
            started = glob.glob(os.path.join(folder, "drc", "window*.log"))
            if len(clips) >= WINDOWS and started:
                break
            if process.poll() is not None:
                sys.exit("drc screen: the run of seed %s ended (exit %s) before its deck started; see %s"
                         % (seed, process.returncode, log.name))
            if time.time() - start > LIMIT_S:
                sys.exit("drc screen: seed %s wrote %d clips in %d s" % (seed, len(clips), LIMIT_S))
    finally:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
    listing = subprocess.run([sys.executable, "-B", os.path.join(HERE, "drc_windows.py"), "--list", def_path,
                              os.path.join(folder, "drc")], capture_output=True, text=True)
    if listing.returncode != 0:
        sys.exit("drc screen: seed %s: %s" % (seed, listing.stderr.strip() or listing.stdout.strip()))
    with open(os.path.join(out, "%s.txt" % seed), "w") as handle:
        handle.write(listing.stdout)
    subprocess.run(["rm", "-rf", folder])
    print("%s: %s" % (seed, listing.stdout.splitlines()[0]))


def main():
    arguments = sys.argv[1:]
    extra = []
    if "--" in arguments:
        extra = arguments[arguments.index("--") + 1:]
        arguments = arguments[:arguments.index("--")]
    if len(arguments) < 4:
        sys.exit(__doc__)
    config, def_path, out = arguments[:3]
    os.makedirs(out, exist_ok=True)
    for seed in arguments[3:]:
        screen(config, def_path, out, seed, extra)


if __name__ == "__main__":
    main()
