# Flow inputs of release 1.3, written by eco/base_inputs.sh write; sha256 and path
f5998d6a8ff98b893a7d019f30e407d1d54057a0e7256d4f7bbde3fc95102121  constraints/func.sdc
0c4701a0d110b02eca6ba3655c0d6adaf068d16fcde24c88a402820bb7ef0844  constraints/shift.sdc
ae753c4590c1641a6c3569aff6ac40f9dbb67e01253e0549dbf7bc5ad2ed6832  design.json
80bbe7b0872e785d885913338167a22928941eb802c4199f462d172bd0117d16  flow/Makefile.inc
ec38797f55495e0b466538b428c792c490b7cd0791194f41fb65ba18950d6e3d  flow/cell_count.tcl
df7fefc8138b2d8102fff5a7e3dc34c14576e50753e25a397d29c297b730e25c  flow/config.mk
25b8ce2ea30b61a3ac8e8caa8ac10ebe1762797f330e26c7bb8338eb623f5006  flow/congestion.tcl
74bad4e5b6e17c54ada14a1c1eddaab6e83305a31fa60ae6615449d0ec841ebb  flow/corners.tcl
6f70cd75022f96efd72a21c40f9837d8dd84d0955c88bb264d421209127a000b  flow/cts.tcl
09e3670ee9afea860ef9a2118dfd489c58760d08c4bcbbcf8b4c50db9bb3e7df  flow/detail_route.tcl
6f2804cf6c5c62eaf9a0c3d49c3a81f82d232a92307a7612a7a6be9668675bb8  flow/eco.tcl
3a26b361f64bb08c8e82375f0ee635e50969ddbc50f36407f5679a4bf22be1b8  flow/eco_extract.tcl
ff3d00f6d4f2fc35ca4a006b5192eeac908670bdeddf3259bb5ed3d9151e355d  flow/eco_fill.tcl
a7cfc331a7222cbbc24bc1628cfa74515d6300ec0aeadc4683b8d1242996d708  flow/eco_hold.tcl
e39fc9230678bdbdec3e466475e7f3884a202818a3756317a791eb4e502d6725  flow/eco_park.py
97425412310fcdbdd1f78d2107252421f6612a41b5111b88828aeb74f6a7f747  flow/eco_route.tcl
3f96b3c908d4a811916d853b3ec968b2df7d2470c7efa8c22c9d26d02caf114e  flow/eco_swaps.tcl
06fad92a1d8e7d26737dc39aff62572b44f7b9d4667ca8b8f5f4a100b2d318c3  flow/fill.tcl
144e7c1cd5eb754b029eda21e365b29b04cfe52c1fa36146f26751ff2f1e730c  flow/final.tcl
9deae2def08db8b14f842ae61a536e2a704eb21d4977815779e1d2790dddec40  flow/floorplan.tcl
8232649fa3144e4b174ae61dc34a959b07cf9a9f9f5963c3aad3ef40bc5b9a02  flow/global_route.tcl
9e56a0a1a82ce1989739a6d7fa289f3fdf77618e5ffedd149ea71a87bd2dff31  flow/macros.tcl
1a9c4c5e411ea40de5ca7516e512a1e07215597fa0f51ab509040c1c888d0b4c  flow/pdn.tcl
f8717c2217c226ad9739a472f35d96200525c30a9f55e0d092b1ca53db4147cb  flow/picture_boxes.tcl
f410b3315476159edc16e4d3db3bb6be042b64364fc538455259170bdb35e08e  flow/pins.tcl
8f45b579a13b385d94efae4137cd22872ecbef028f72beb3f3e1b889d03bc35a  flow/place.tcl
7e5e8096416449ea66bcb8754316e21868eb01baab7a6233b4a416c97c51fd14  flow/report.tcl
65bae912c118e61cf03d7363fefe69eb00badc6d60de1068fc080d59a6797414  flow/scan_stitch.tcl
0bcb0e7a223d643f6053e992ae59ecc723ed4b42d53a4f63ae4140d11d80a17b  flow/scan_swap.tcl
c3fac39d4bf214df411a3f45b9c2f655180e57e7a90fcc4d28d6f42fd2aedfa6  flow/settings.tcl
77015a69e6c86337c0dcde88fc4c4c0c89e9acaec43e36c04d6108810876cbd9  flow/spares.tcl
07897e9d9a9df0b8e4212d729927b2cc55880c8f128057094e5620e23a3f7ebf  flow/sram_clocks.tcl
6580ed70ded504b561e580110c8263e0b349a88c1cdd73f01e23f3c46cccc336  flow/views.tcl
b1197a23cc4feb816811f8945179b4484bf1bb22b747af6dc091d81932750536  rtl/dagupan_dir.sv
0b247791a33a1be6435bd0d0b9e1b6259aff67f48c03cdb66365a356e42c4aed  rtl/dir_ahb_slave.sv
d0658dc254717b0ca4b3fe4792d4c2d7a91c49aa15f411c28e14e3c17849e836  rtl/dir_bank.sv
ad8941764ca20f352bf55ccfdb2e182e145ee1c97f66ab623c2693ed98b911c1  rtl/dir_bank_update.sv
cf7329665e103154051d562af60232ec1e4a48c57bb973cc800a12eac3af5f15  rtl/dir_clock_gate.sv
c288a9827f89469b1bdf3f486a1643d72c98f64c2fa43289f703478963b8a4c8  rtl/dir_ingress.sv
ca8715f394a21bb3fd02c4202eeeae3e3d74762d7abb7fc2a664e047fea9290d  rtl/dir_out_buffer.sv
b444e578cc300a3562a59d7667738d79f6adaff71b5aa899c673acf4ff81f2cb  rtl/dir_pass_reg.sv
44a7ada7a6acf772818729178f7ffeaa98474ad98dc9bdaf581cd3a26462ebcf  rtl/dir_pending_table.sv
d5cf8843ae2f1723ee88dd38f9bc2e2484c0419bebafcb8d031b39ac14830c3e  rtl/dir_pkg.sv
136245f2465369756245df798699ea9b35d60e7551e0687842c3c6e0f4e5e076  rtl/dir_regfile.sv
496ae684d49c1c539fc9284a62835ea2d9b34e967a690aff5a5da8d521a852b2  rtl/dir_req_xbar.sv
faaeafd0ee9174cc7a1bdd5d6141d9163697c2d15585ed5f9d2509d847305666  rtl/dir_reset_sync.sv
2d220b70f3f5e4c9b03426a3606be71bbf2755660e74bef2744edcc45c96baf9  rtl/dir_sharer_ram.sv
28b238bd8f3c9d8cbb267e3c8194595cb2af4ca5200f9199939a5fbaa574b5b1  rtl/dir_snoop_gen.sv
5b16a47d7e7bf7ad54afe09e712c55560d308ee1ce579f304378ecd472ef3eb1  rtl/dir_spine.sv
c0dfa386dea1262edce728ef8c5bd1d9f3457c4953c645412082876b2d1ab142  rtl/dir_spine_lane.sv
dc295c17833f99001d398e7b947540241e69474e9a3f41a29364dff721d7b6f0  rtl/dir_sync.sv
a9724c3cf80baa973f16cb709be22659378d0c77a19d4d33d5b4d6923a10220d  rtl/dir_tag_ram.sv
