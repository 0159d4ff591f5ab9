run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
place_first,place,-124.0,-29292,-2.4,,,20348
place_reset_kept,place,-30.2,-55.0,0.8,,,19931
place_header_region,place,-3.4,-3.4,4.7,,,20000
place_bypass_cover,place,-3088.6,-136685,4.6,,,
place_lost_exceptions,place,-197.1,-14917,3.7,,,
place_exceptions_reread,place,-15.3,-15.3,0.8,,,20428
place_rtl_update,place,-43.0,-212.2,0.4,,,20170
cts_rvt_tree,cts,0.5,0,15.0,,,
cts_lvt_tree,cts,32.7,0,15.0,,,
place_east_region,place,-57.2,-114.8,-1.2,,,20170
cts_east_region,cts,25.1,0,14.2,,,
route_off_track,grt,,,,,,
place_on_track,place,-72.3,-83.1,2.0,,,20322
place_repair,place,62.0,0,3.8,,,20302
cts_place_repair,cts,24.7,0,15.0,,,
route_narrow_channels,route,,,,206,2056,
place_wide_channels,place,21.6,0,11.1,,,20301
cts_wide_channels,cts,12.2,0,15.0,,,
route_wide_channels,route,29.1,0,14.9,217,884,21009
place_track_clear,place,41.5,0,8.5,,,
cts_track_clear,cts,9.3,0,15.0,,,
route_track_clear,route,15.5,0,14.9,301,6,20962
route_clean,route,40.7,0,15.0,701,0,21322
final_first,final,46.2,0,9.6,701,0,21322
final_removal_timed,final,35.9,0,8.8,,0,21322
place_kit_bypass,place,48.3,0,3.1,,,20485
cts_kit_bypass,cts,-6.3,-6.3,15.0,,,
route_kit_bypass,route,0.1,0,14.8,236,0,21408
final_kit_bypass,final,16.8,0,6.1,,0,21408
signoff_slack_kit_bypass,final,22.1,0,5.3,,0,21408
signoff_full2,signoff,22.1,0,5.3,,0,21408
place_port_buffers,place,34.0,0,6.1,,,20485
cts_port_buffers,cts,30.8,0,14.9,,,
route_port_buffers,route,14.8,0,15.0,267,0,21259
final_port_buffers,final,20.9,0,13.1,,0,21259
port_buffers_trial,final,17.1,0,9.9,,0,21469
place_reselect,place,35.9,0.0,-2.7,,,19852
synth_renumber,synth,-277.5,-47839,,,,18797
frozen_base,final,,,,254,0,21469
channel_straps,final,,,,183,0,21306
clock_keepout,final,20.0,0,9.9,283,0,21308
clock_keepout2,final,,,,242,0,21298
signoff_slack_s1,final,-3.6,,-14.6,,0,
signoff_slack_s2,final,-25.5,,-17.6,,0,
signoff_full4,signoff,50.8,0,7.8,,0,
release_1_0,signoff,50.8,0,7.8,,0,
release_1_0_1,signoff,50.8,0,7.8,,0,
eco1_record,signoff,50.7,0,8.4,,0,
release_1_1,signoff,50.7,0,8.4,,0,
spares_first,place,29.2,0.0,-4.5,,,
spares_first,route,30.1,0,14.9,,,
spares_ring,place,34.2,0.0,-4.5,,,
spares_ring,cts,38.6,0.0,14.8,,,
spares_ring,route,28.5,0,14.3,,,20928
release_2_0,signoff,39.1,0,9.8,,0,
release_2_0_release,signoff,39.1,0,9.8,,0,
eco2_trial1,signoff_quick,-166.4,-30710,,,,
eco2_trial2,route,-216.5,-78677.8,20.0,,0,
eco2_trial3,route,-85.1,-182.3,20.0,,0,
eco2_trial4,route,34.2,0.0,20.0,,0,
eco2_whole_reroute,signoff,39.1,0,9.8,,0,
eco2_whole_reroute_release,signoff,39.1,0,9.8,,0,
eco2_trim_quick,signoff_quick,39.4,0,9.8,,0,
release_2_1,signoff,39.4,0,9.8,,0,
release_2_0_rebuild,signoff,39.1,0,9.8,,0,
release_2_1_release,signoff,39.4,0,9.8,,0,
release_1_1_rebuild,signoff,50.7,0,8.4,,0,
trial_1ghz,place,-10.3,-34.4,-3.1,475,,11950
trial_1ghz,final,34.8,0,5.9,516,0,
release_2_0_record,signoff,39.1,0,9.8,,0,
release_2_1_rebuild,signoff,39.4,0,9.8,,0,
release_2_1_summed,signoff,39.4,0,9.8,,0,
release_2_2,signoff,36.0,0,11.1,330,0,
release_2_3,signoff,33.9,0,11.2,330,0,
