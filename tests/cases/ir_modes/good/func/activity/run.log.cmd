cd /work/main && build/signoff/sovite_txbf/activity/obj/bench +verilator+seed+1 +test=workload +period_ns=8.51 +so_counts=build/signoff/sovite_txbf/activity/counts.txt
