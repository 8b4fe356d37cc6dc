workload