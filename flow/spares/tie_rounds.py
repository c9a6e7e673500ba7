# ----------------------------------------------------------------------------
# tie_rounds.py : spare placement and tie routing until clean
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

environment = dict(os.environ)
work = environment["WORK"]
rounds = int(environment["TIE_ROUNDS"])
refused = f"{work}/refused_sites.txt"
environment["REFUSED_SITES"] = refused
environment["DIRTY_CLUSTERS"] = f"{work}/dirty_clusters.txt"
environment["SPARE_SITES"] = f"{work}/spare_sites.txt"
environment["PREVIOUS_SITES"] = f"{work}/previous_sites.txt"
environment["TIE_BLOCKS"] = f"{work}/tie_blocks.txt"
for name in ("REFUSED_SITES", "DIRTY_CLUSTERS", "SPARE_SITES", "PREVIOUS_SITES", "TIE_BLOCKS"):
    if os.path.exists(environment[name]):
        os.remove(environment[name])

# A spare whose pins the router cannot reach around the held wiring gives up
# its site, and the clusters next to a failure are placed again without it;
# every other cluster keeps its sites from the round before. A tie wire too
# close to other wiring leaves its spot blocked for the rounds after.
for attempt in range(1, rounds + 1):
    with open(f"{work}/place_{attempt}.log", "w") as log:
        subprocess.run(["openroad", "-no_init", "-exit", "flow/spares/place.tcl"], env=environment,
                       stdout=log, stderr=subprocess.STDOUT, check=True)
    with open(f"{work}/route_{attempt}.log", "w") as log:
        result = subprocess.run(["openroad", "-python", "-exit", "flow/spares/route_ties.py"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    for step in ("place", "route"):
        with open(f"{work}/{step}_{attempt}.log") as log:
            for line in log:
                if line.startswith(("ties:", "spares:")):
                    print(f"round {attempt}: {line.rstrip()}", flush=True)
    if result.returncode == 0:
        print(f"ties: clean after {attempt} rounds")
        sys.exit(0)
    if result.returncode != 3:
        sys.exit(f"ties: routing stopped with exit code {result.returncode}, see {work}/route_{attempt}.log")
    os.replace(environment["SPARE_SITES"], environment["PREVIOUS_SITES"])
sys.exit(f"ties: violations remain after {rounds} rounds")
