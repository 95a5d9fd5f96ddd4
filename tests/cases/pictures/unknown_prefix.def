VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN forestay_rbp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 22 ;
    - u_tile_buffer.u_ram_a0.u_macro fakeram_256x128 + FIXED ( 10000 5000 ) N ;
    - u_degree_counters.u_count_a0.u_macro fakeregfile_64x64 + FIXED ( 60000 65000 ) N ;
    - u_ingest.beat_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
    - u_ready_gate NAND2xp33_ASAP7_75t_R + FIXED ( 40000 12000 ) N ;
    - u_offset_histogram.count_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - u_degree_counters.g_bank\[0\].u_bank_a.sum_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 55000 ) N ;
    - u_sorter.u_network.stage_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
    - u_sorter.u_store.window_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 30000 ) N ;
    - u_sorter.u_queue.entry_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 80000 40000 ) N ;
    - u_sorter.u_formatter.out_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 20000 ) N ;
    - u_readout.lookup_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 30000 ) N ;
    - u_register_file.config_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 40000 ) N ;
    - clkbuf_0_core_clk BUFx16f_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 85000 30000 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 90000 50000 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 45000 10000 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 1000 10000 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 88000 30000 ) N ;
    - _102_ INVx1_ASAP7_75t_R + PLACED ( 110000 90000 ) N ;
    - remap1 INVx1_ASAP7_75t_R + PLACED ( 100000 32000 ) N ;
    - mystery_cell_0 INVx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - ahb_hresp + NET ahb_hresp + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - net1 ( _100_ Y ) ( u_tile_buffer.u_ram_a0.u_macro ce_in ) + USE SIGNAL ;
    - net2 ( u_sorter.u_store.window_q\[0\]$_DFF_P_ QN ) ( rebuffer1 A ) + USE SIGNAL ;
    - net3 ( rebuffer1 Y ) ( _101_ A ) + USE SIGNAL ;
    - net4 ( remap1 Y ) ( u_readout.lookup_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - ahb_hresp ( PIN ahb_hresp ) ( _102_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
