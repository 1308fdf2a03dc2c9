import os

# The virus draws 10 mW in every window, the workload 8 mW but for one window given by CASE_PEAK.
peak = os.environ.get("CASE_PEAK", "")
with open(os.environ["OWN_RESULTS"], "w") as results:
    for dump in os.environ["OWN_DUMPS"].split():
        name = os.path.basename(dump)
        power = 0.010 if name.startswith("virus") else 0.008
        if name == peak:
            power = 0.012
        results.write(f"{name} {power} {power / 2} {power / 2} 0.0 0.001 1000 0\n")
