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
environment["MOVED_SPARES"] = f"{work}/moved_spares.txt"
environment["SPARE_SITES"] = f"{work}/spare_sites.txt"
environment["PREVIOUS_SITES"] = f"{work}/previous_sites.txt"
environment["PREVIOUS_TIES"] = f"{work}/previous_ties.odb"
environment["FLAGGED_TIES"] = f"{work}/flagged_ties.txt"
for name in ("REFUSED_SITES", "MOVED_SPARES", "SPARE_SITES", "PREVIOUS_SITES", "PREVIOUS_TIES", "FLAGGED_TIES"):
    if os.path.exists(environment[name]):
        os.remove(environment[name])

# A spare whose pins the router cannot reach around the held wiring, or whose
# tie comes too close to other wiring, gives up its site and is placed again;
# every other spare keeps its site from the round before, and every tie that
# passed and kept its spares keeps its route.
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
