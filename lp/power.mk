# workload power by group, for release 1.1 and release 1.3
