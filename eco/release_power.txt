# summary lines of check-power-lane and check-power-top on release 1.0's layouts (the build of run record-01),
# copied unchanged; the ECO's idle ratios are held to them by check-power-release
idle power bsf_lane: PASS, idle 0.146 mW against full load 10.721 mW of standard cells, 1.4% (limit 15%)
idle power bsf_top: PASS, idle 5.806 mW against full load 110.553 mW of standard cells, 5.3% (limit 15%)
idle power bsf_top own logic: FAIL, idle 4.636 mW against full load 25.232 mW of standard cells outside the lanes, 18.4% (limit 15%); idle power over 15% of full load
