# Bad flat timing: u_lane2's parasitics left out of the FF corner
read_spef -corner ff [flat_spef $flat_spef_dir/FF_without_u_lane2.spef FF [lsearch -all -inline -not -exact $partitions u_lane2]]
