VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tunny_aead ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 6000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1350 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1620 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1890 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 3240 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3510 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3780 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 4050 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4320 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4590 FS DO 400 BY 1 STEP 54 0 ;
COMPONENTS 33 ;
    - spare_g00_and20 AND2x2_ASAP7_75t_L + FIXED ( 6264 2700 ) N ;
    - spare_g00_and30 AND3x1_ASAP7_75t_L + FIXED ( 6426 2430 ) FS ;
    - spare_g00_ao210 AO21x1_ASAP7_75t_L + FIXED ( 5886 1890 ) FS ;
    - spare_g00_ao211 AO21x1_ASAP7_75t_L + FIXED ( 5130 2700 ) N ;
    - spare_g00_ao220 AO22x1_ASAP7_75t_L + FIXED ( 5454 2430 ) FS ;
    - spare_g00_ao320 AO32x1_ASAP7_75t_L + FIXED ( 5832 3510 ) FS ;
    - spare_g00_aoi210 AOI21x1_ASAP7_75t_L + FIXED ( 5454 3240 ) N ;
    - spare_g00_aoi220 AOI22x1_ASAP7_75t_L + FIXED ( 5778 1620 ) N ;
    - spare_g00_buf0 BUFx2_ASAP7_75t_L + FIXED ( 5076 2970 ) FS ;
    - spare_g00_buf1 BUFx4_ASAP7_75t_L + FIXED ( 6966 2700 ) N ;
    - spare_g00_inv0 INVx1_ASAP7_75t_L + FIXED ( 6750 2430 ) FS ;
    - spare_g00_inv1 INVx1_ASAP7_75t_L + FIXED ( 6210 1890 ) FS ;
    - spare_g00_inv2 INVx3_ASAP7_75t_L + FIXED ( 4860 2700 ) N ;
    - spare_g00_nand20 NAND2x1_ASAP7_75t_L + FIXED ( 6102 2430 ) FS ;
    - spare_g00_nor20 NOR2x1_ASAP7_75t_L + FIXED ( 5454 2700 ) N ;
    - spare_g00_oa210 OA21x2_ASAP7_75t_L + FIXED ( 6588 2700 ) N ;
    - spare_g00_oai210 OAI21x1_ASAP7_75t_L + FIXED ( 5022 2430 ) FS ;
    - spare_g00_oai220 OAI22x1_ASAP7_75t_L + FIXED ( 6210 3240 ) N ;
    - spare_g00_or20 OR2x2_ASAP7_75t_L + FIXED ( 5886 3240 ) N ;
    - spare_g00_sdfh0 SDFHx1_ASAP7_75t_L + FIXED ( 5346 2970 ) FS ;
    - spare_g00_sdfh1 SDFHx1_ASAP7_75t_L + FIXED ( 5346 2160 ) N ;
    - spare_g00_tiehi0 TIEHIx1_ASAP7_75t_L + FIXED ( 6696 2970 ) FS ;
    - spare_g00_tielo0 TIELOx1_ASAP7_75t_L + FIXED ( 5940 2700 ) N ;
    - spare_g00_tielo1 TIELOx1_ASAP7_75t_L + FIXED ( 5940 2430 ) FS ;
    - spare_g00_tielo2 TIELOx1_ASAP7_75t_L + FIXED ( 5778 2700 ) N ;
    - spare_g00_tielo3 TIELOx1_ASAP7_75t_L + FIXED ( 6102 2700 ) N ;
    - spare_g00_hb10 HB1xp67_ASAP7_75t_L + FIXED ( 7506 2700 ) N ;
    - spare_g00_hb11 HB1xp67_ASAP7_75t_L + FIXED ( 7668 2700 ) N ;
    - spare_g00_xnor20 XNOR2x1_ASAP7_75t_L + FIXED ( 5724 3780 ) N ;
    - spare_g00_xor20 XOR2x1_ASAP7_75t_L + FIXED ( 5238 1890 ) FS ;
    - u_orderer.cpl_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9990 1620 ) N ;
    - u_orderer.cpl_q\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 14310 2160 ) N ;
    - cpl_buffer BUFx2_ASAP7_75t_R + PLACED ( 18090 1620 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12042 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12582 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13122 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 13662 42 ) N ;
    - hdr_data[0] + NET hdr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 2970 ) N ;
    - cpl_data[0] + NET cpl_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 23958 2970 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_orderer.cpl_q\[0\]$_DFF_P_ CLK ) ( u_orderer.cpl_q\[1\]$_DFF_P_ CLK ) ( spare_g00_sdfh0 CLK ) ( spare_g00_sdfh1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_orderer.cpl_q\[0\]$_DFF_P_ SE ) ( u_orderer.cpl_q\[1\]$_DFF_P_ SE ) ( spare_g00_sdfh0 SE ) ( spare_g00_sdfh1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_orderer.cpl_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - hdr_data[0] ( PIN hdr_data[0] ) ( u_orderer.cpl_q\[0\]$_DFF_P_ D ) ( u_orderer.cpl_q\[1\]$_DFF_P_ D ) ( spare_g00_nand20 A ) + USE SIGNAL ;
    - scan_chain0_1 ( u_orderer.cpl_q\[0\]$_DFF_P_ QN ) ( spare_g00_sdfh0 SI ) + USE SIGNAL ;
    - scan_chain0_2 ( spare_g00_sdfh0 QN ) ( spare_g00_sdfh1 SI ) + USE SIGNAL ;
    - scan_chain0_3 ( spare_g00_sdfh1 QN ) ( u_orderer.cpl_q\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - cpl_q_0 ( u_orderer.cpl_q\[1\]$_DFF_P_ QN ) ( cpl_buffer A ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - cpl_data[0] ( cpl_buffer Y ) ( PIN cpl_data[0] ) + USE SIGNAL ;
    - spare_g00_tielo0 ( spare_g00_tielo0 L ) ( spare_g00_sdfh0 D ) ( spare_g00_sdfh1 D ) ( spare_g00_ao220 A1 ) ( spare_g00_ao220 A2 ) ( spare_g00_ao220 B1 )
      ( spare_g00_ao220 B2 ) ( spare_g00_nand20 B ) ( spare_g00_nor20 A ) ( spare_g00_nor20 B ) ( spare_g00_and20 A ) ( spare_g00_and20 B )
      ( spare_g00_or20 A ) ( spare_g00_or20 B ) ( spare_g00_and30 A ) ( spare_g00_and30 B ) + USE SIGNAL ;
    - spare_g00_tielo1 ( spare_g00_tielo1 L ) ( spare_g00_and30 C ) ( spare_g00_ao210 A1 ) ( spare_g00_ao210 A2 ) ( spare_g00_ao210 B ) ( spare_g00_ao211 A1 )
      ( spare_g00_ao211 A2 ) ( spare_g00_ao211 B ) ( spare_g00_oa210 A1 ) ( spare_g00_oa210 A2 ) ( spare_g00_oa210 B ) ( spare_g00_ao320 A1 )
      ( spare_g00_ao320 A2 ) ( spare_g00_ao320 A3 ) ( spare_g00_ao320 B1 ) ( spare_g00_ao320 B2 ) ( spare_g00_aoi210 A1 ) + USE SIGNAL ;
    - spare_g00_tielo2 ( spare_g00_tielo2 L ) ( spare_g00_aoi210 A2 ) ( spare_g00_aoi210 B ) ( spare_g00_oai210 A1 ) ( spare_g00_oai210 A2 ) ( spare_g00_oai210 B )
      ( spare_g00_aoi220 A1 ) ( spare_g00_aoi220 A2 ) ( spare_g00_aoi220 B1 ) ( spare_g00_aoi220 B2 ) ( spare_g00_oai220 A1 ) ( spare_g00_oai220 A2 )
      ( spare_g00_oai220 B1 ) ( spare_g00_oai220 B2 ) ( spare_g00_xor20 A ) ( spare_g00_xor20 B ) ( spare_g00_xnor20 B ) + USE SIGNAL ;
    - spare_g00_tielo3 ( spare_g00_tielo3 L ) ( spare_g00_xnor20 A ) ( spare_g00_inv0 A ) ( spare_g00_inv1 A ) ( spare_g00_inv2 A ) ( spare_g00_buf0 A )
      ( spare_g00_buf1 A ) ( spare_g00_hb10 A ) ( spare_g00_hb11 A ) + USE SIGNAL ;
END NETS
END DESIGN
