# Test input: spare clusters c00 and c01 and the revision group next to u_regs.axi_rdata[7:0], with ID[7:0] 0x02
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80028 40230 ) ;
COMPONENTS 81 ;
    - u_regs.axi_rdata\[0\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 20034 16200 ) N ;
    - u_regs.axi_rdata\[1\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 21438 16200 ) N ;
    - u_regs.axi_rdata\[2\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 22842 16200 ) N ;
    - u_regs.axi_rdata\[3\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 24246 16200 ) N ;
    - u_regs.axi_rdata\[4\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 25650 16200 ) N ;
    - u_regs.axi_rdata\[5\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 27054 16200 ) N ;
    - u_regs.axi_rdata\[6\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 28458 16200 ) N ;
    - u_regs.axi_rdata\[7\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_R + PLACED ( 29862 16200 ) N ;
    - u_stream.in_data_q\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60048 21600 ) N ;
    - u_stream.in_data_q\[4\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 64044 5400 ) N ;
    - u_regs.id_select_q$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 40014 16200 ) N ;
    - u_regs._1100_ AND2x2_ASAP7_75t_R + PLACED ( 20034 18900 ) N ;
    - u_regs._1101_ AND2x2_ASAP7_75t_R + PLACED ( 21438 18900 ) N ;
    - u_regs._1102_ AND2x2_ASAP7_75t_R + PLACED ( 22842 18900 ) N ;
    - u_regs._1103_ AND2x2_ASAP7_75t_R + PLACED ( 24246 18900 ) N ;
    - u_regs._1104_ AND2x2_ASAP7_75t_R + PLACED ( 25650 18900 ) N ;
    - u_regs._1105_ AND2x2_ASAP7_75t_R + PLACED ( 27054 18900 ) N ;
    - u_regs._1106_ AND2x2_ASAP7_75t_R + PLACED ( 28458 18900 ) N ;
    - u_regs._1107_ AND2x2_ASAP7_75t_R + PLACED ( 29862 18900 ) N ;
    - revision_decode0 NOR2x1_ASAP7_75t_R + PLACED ( 32400 17010 ) FS ;
    - revision_inverter INVx1_ASAP7_75t_R + PLACED ( 33048 17010 ) FS ;
    - revision_gate0 AO22x1_ASAP7_75t_R + PLACED ( 20034 17010 ) FS ;
    - revision_tielo0 TIELOx1_ASAP7_75t_R + PLACED ( 20574 17010 ) FS ;
    - revision_tiehi0 TIEHIx1_ASAP7_75t_R + PLACED ( 20790 17010 ) FS ;
    - revision_gate1 AO22x1_ASAP7_75t_R + PLACED ( 21438 17010 ) FS ;
    - revision_tielo1 TIELOx1_ASAP7_75t_R + PLACED ( 21978 17010 ) FS ;
    - revision_tiehi1 TIEHIx1_ASAP7_75t_R + PLACED ( 22194 17010 ) FS ;
    - revision_gate2 AO22x1_ASAP7_75t_R + PLACED ( 22842 17010 ) FS ;
    - revision_tielo2 TIELOx1_ASAP7_75t_R + PLACED ( 23382 17010 ) FS ;
    - revision_tiehi2 TIEHIx1_ASAP7_75t_R + PLACED ( 23598 17010 ) FS ;
    - revision_gate3 AO22x1_ASAP7_75t_R + PLACED ( 24246 17010 ) FS ;
    - revision_tielo3 TIELOx1_ASAP7_75t_R + PLACED ( 24786 17010 ) FS ;
    - revision_tiehi3 TIEHIx1_ASAP7_75t_R + PLACED ( 25002 17010 ) FS ;
    - revision_gate4 AO22x1_ASAP7_75t_R + PLACED ( 25650 17010 ) FS ;
    - revision_tielo4 TIELOx1_ASAP7_75t_R + PLACED ( 26190 17010 ) FS ;
    - revision_tiehi4 TIEHIx1_ASAP7_75t_R + PLACED ( 26406 17010 ) FS ;
    - revision_gate5 AO22x1_ASAP7_75t_R + PLACED ( 27054 17010 ) FS ;
    - revision_tielo5 TIELOx1_ASAP7_75t_R + PLACED ( 27594 17010 ) FS ;
    - revision_tiehi5 TIEHIx1_ASAP7_75t_R + PLACED ( 27810 17010 ) FS ;
    - revision_gate6 AO22x1_ASAP7_75t_R + PLACED ( 28458 17010 ) FS ;
    - revision_tielo6 TIELOx1_ASAP7_75t_R + PLACED ( 28998 17010 ) FS ;
    - revision_tiehi6 TIEHIx1_ASAP7_75t_R + PLACED ( 29214 17010 ) FS ;
    - revision_gate7 AO22x1_ASAP7_75t_R + PLACED ( 29862 17010 ) FS ;
    - revision_tielo7 TIELOx1_ASAP7_75t_R + PLACED ( 30402 17010 ) FS ;
    - revision_tiehi7 TIEHIx1_ASAP7_75t_R + PLACED ( 30618 17010 ) FS ;
    - spare_c00_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 10044 10800 ) N ;
    - spare_c00_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 10260 10800 ) N ;
    - spare_c00_invx3_0 INVx3_ASAP7_75t_R + PLACED ( 10476 10800 ) N ;
    - spare_c00_bufx2_0 BUFx2_ASAP7_75t_R + PLACED ( 10800 10800 ) N ;
    - spare_c00_bufx4_0 BUFx4_ASAP7_75t_R + PLACED ( 11124 10800 ) N ;
    - spare_c00_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 11556 10800 ) N ;
    - spare_c00_nand2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 11934 10800 ) N ;
    - spare_c00_nor2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 12312 10800 ) N ;
    - spare_c00_aoi21x1_0 AOI21x1_ASAP7_75t_R + PLACED ( 12690 10800 ) N ;
    - spare_c00_oai21x1_0 OAI21x1_ASAP7_75t_R + PLACED ( 13176 10800 ) N ;
    - spare_c00_xor2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 13662 10800 ) N ;
    - spare_c00_ao22x1_0 AO22x1_ASAP7_75t_R + PLACED ( 14364 10800 ) N ;
    - spare_c00_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 14904 10800 ) N ;
    - spare_c00_sdfhx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 16308 10800 ) N ;
    - spare_c00_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 10044 11070 ) FS ;
    - spare_c00_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 11286 11070 ) FS ;
    - spare_c00_tie2 TIELOx1_ASAP7_75t_R + PLACED ( 12528 11070 ) FS ;
    - spare_c00_tie3 TIELOx1_ASAP7_75t_R + PLACED ( 13770 11070 ) FS ;
    - spare_c01_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 50004 10800 ) N ;
    - spare_c01_invx1_1 INVx1_ASAP7_75t_R + PLACED ( 50220 10800 ) N ;
    - spare_c01_invx3_0 INVx3_ASAP7_75t_R + PLACED ( 50436 10800 ) N ;
    - spare_c01_bufx2_0 BUFx2_ASAP7_75t_R + PLACED ( 50760 10800 ) N ;
    - spare_c01_bufx4_0 BUFx4_ASAP7_75t_R + PLACED ( 51084 10800 ) N ;
    - spare_c01_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 51516 10800 ) N ;
    - spare_c01_nand2x1_1 NAND2x1_ASAP7_75t_R + PLACED ( 51894 10800 ) N ;
    - spare_c01_nor2x1_0 NOR2x1_ASAP7_75t_R + PLACED ( 52272 10800 ) N ;
    - spare_c01_aoi21x1_0 AOI21x1_ASAP7_75t_R + PLACED ( 52650 10800 ) N ;
    - spare_c01_oai21x1_0 OAI21x1_ASAP7_75t_R + PLACED ( 53136 10800 ) N ;
    - spare_c01_xor2x1_0 XOR2x1_ASAP7_75t_R + PLACED ( 53622 10800 ) N ;
    - spare_c01_ao22x1_0 AO22x1_ASAP7_75t_R + PLACED ( 54324 10800 ) N ;
    - spare_c01_sdfhx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 54864 10800 ) N ;
    - spare_c01_sdfhx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 56268 10800 ) N ;
    - spare_c01_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 50004 11070 ) FS ;
    - spare_c01_tie1 TIELOx1_ASAP7_75t_R + PLACED ( 51246 11070 ) FS ;
    - spare_c01_tie2 TIELOx1_ASAP7_75t_R + PLACED ( 52488 11070 ) FS ;
    - spare_c01_tie3 TIELOx1_ASAP7_75t_R + PLACED ( 53730 11070 ) FS ;
END COMPONENTS
NETS 49 ;
    - clk ( PIN clk ) ( u_regs.axi_rdata\[0\]$_SDFFE_PP0P_ CLK ) ( u_regs.axi_rdata\[1\]$_SDFFE_PP0P_ CLK ) ( u_regs.axi_rdata\[2\]$_SDFFE_PP0P_ CLK )
      ( u_regs.axi_rdata\[3\]$_SDFFE_PP0P_ CLK ) ( u_regs.axi_rdata\[4\]$_SDFFE_PP0P_ CLK ) ( u_regs.axi_rdata\[5\]$_SDFFE_PP0P_ CLK ) ( u_regs.axi_rdata\[6\]$_SDFFE_PP0P_ CLK )
      ( u_regs.axi_rdata\[7\]$_SDFFE_PP0P_ CLK ) ( u_stream.in_data_q\[3\]$_DFF_P_ CLK ) ( u_stream.in_data_q\[4\]$_DFF_P_ CLK ) ( u_regs.id_select_q$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_regs.axi_rdata\[0\]$_SDFFE_PP0P_ SE ) ( u_regs.axi_rdata\[1\]$_SDFFE_PP0P_ SE ) ( u_regs.axi_rdata\[2\]$_SDFFE_PP0P_ SE )
      ( u_regs.axi_rdata\[3\]$_SDFFE_PP0P_ SE ) ( u_regs.axi_rdata\[4\]$_SDFFE_PP0P_ SE ) ( u_regs.axi_rdata\[5\]$_SDFFE_PP0P_ SE ) ( u_regs.axi_rdata\[6\]$_SDFFE_PP0P_ SE )
      ( u_regs.axi_rdata\[7\]$_SDFFE_PP0P_ SE ) ( u_stream.in_data_q\[3\]$_DFF_P_ SE ) ( u_stream.in_data_q\[4\]$_DFF_P_ SE ) + USE SCAN ;
    - scan_0 ( PIN scan_in[0] ) ( u_regs.axi_rdata\[0\]$_SDFFE_PP0P_ SI ) + USE SIGNAL
      + ROUTED M2 ( 20100 16300 ) ( 20400 * )
      NEW M3 ( 20400 16300 ) ( * 16500 ) ;
    - scan_1 ( u_regs.axi_rdata\[0\]$_SDFFE_PP0P_ QN ) ( u_regs.axi_rdata\[1\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - scan_2 ( u_regs.axi_rdata\[1\]$_SDFFE_PP0P_ QN ) ( u_regs.axi_rdata\[2\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - scan_3 ( u_regs.axi_rdata\[2\]$_SDFFE_PP0P_ QN ) ( u_regs.axi_rdata\[3\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - scan_4 ( u_regs.axi_rdata\[3\]$_SDFFE_PP0P_ QN ) ( u_regs.axi_rdata\[4\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - scan_5 ( u_regs.axi_rdata\[4\]$_SDFFE_PP0P_ QN ) ( u_regs.axi_rdata\[5\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - scan_6 ( u_regs.axi_rdata\[5\]$_SDFFE_PP0P_ QN ) ( u_regs.axi_rdata\[6\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - scan_7 ( u_regs.axi_rdata\[6\]$_SDFFE_PP0P_ QN ) ( u_regs.axi_rdata\[7\]$_SDFFE_PP0P_ SI ) + USE SIGNAL ;
    - scan_8 ( u_regs.axi_rdata\[7\]$_SDFFE_PP0P_ QN ) ( u_stream.in_data_q\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_9 ( u_stream.in_data_q\[3\]$_DFF_P_ QN ) ( u_stream.in_data_q\[4\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_stream.in_data_q\[4\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - axi_araddr[2] ( PIN axi_araddr[2] ) ( revision_decode0 A ) + USE SIGNAL ;
    - axi_araddr[3] ( PIN axi_araddr[3] ) ( revision_decode0 B ) + USE SIGNAL ;
    - revision_read_id ( revision_decode0 Y ) ( revision_inverter A ) ( revision_gate0 B1 ) ( revision_gate1 B1 )
      ( revision_gate2 B1 ) ( revision_gate3 B1 ) ( revision_gate4 B1 ) ( revision_gate5 B1 )
      ( revision_gate6 B1 ) ( revision_gate7 B1 ) + USE SIGNAL ;
    - revision_read_id_n ( revision_inverter Y ) ( revision_gate0 A2 ) ( revision_gate1 A2 ) ( revision_gate2 A2 )
      ( revision_gate3 A2 ) ( revision_gate4 A2 ) ( revision_gate5 A2 ) ( revision_gate6 A2 )
      ( revision_gate7 A2 ) + USE SIGNAL ;
    - revision_bit0 ( revision_tielo0 L ) ( revision_gate0 B2 ) + USE SIGNAL ;
    - u_regs._900_ ( u_regs._1100_ Y ) ( revision_gate0 A1 ) + USE SIGNAL ;
    - revision_rdata_next0 ( revision_gate0 Y ) ( u_regs.axi_rdata\[0\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - revision_bit1 ( revision_tiehi1 H ) ( revision_gate1 B2 ) + USE SIGNAL ;
    - u_regs._901_ ( u_regs._1101_ Y ) ( revision_gate1 A1 ) + USE SIGNAL ;
    - revision_rdata_next1 ( revision_gate1 Y ) ( u_regs.axi_rdata\[1\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - revision_bit2 ( revision_tielo2 L ) ( revision_gate2 B2 ) + USE SIGNAL ;
    - u_regs._902_ ( u_regs._1102_ Y ) ( revision_gate2 A1 ) + USE SIGNAL ;
    - revision_rdata_next2 ( revision_gate2 Y ) ( u_regs.axi_rdata\[2\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - revision_bit3 ( revision_tielo3 L ) ( revision_gate3 B2 ) + USE SIGNAL ;
    - u_regs._903_ ( u_regs._1103_ Y ) ( revision_gate3 A1 ) + USE SIGNAL ;
    - revision_rdata_next3 ( revision_gate3 Y ) ( u_regs.axi_rdata\[3\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - revision_bit4 ( revision_tielo4 L ) ( revision_gate4 B2 ) + USE SIGNAL ;
    - u_regs._904_ ( u_regs._1104_ Y ) ( revision_gate4 A1 ) + USE SIGNAL ;
    - revision_rdata_next4 ( revision_gate4 Y ) ( u_regs.axi_rdata\[4\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - revision_bit5 ( revision_tielo5 L ) ( revision_gate5 B2 ) + USE SIGNAL ;
    - u_regs._905_ ( u_regs._1105_ Y ) ( revision_gate5 A1 ) + USE SIGNAL ;
    - revision_rdata_next5 ( revision_gate5 Y ) ( u_regs.axi_rdata\[5\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - revision_bit6 ( revision_tielo6 L ) ( revision_gate6 B2 ) + USE SIGNAL ;
    - u_regs._906_ ( u_regs._1106_ Y ) ( revision_gate6 A1 ) + USE SIGNAL ;
    - revision_rdata_next6 ( revision_gate6 Y ) ( u_regs.axi_rdata\[6\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - revision_bit7 ( revision_tielo7 L ) ( revision_gate7 B2 ) + USE SIGNAL ;
    - u_regs._907_ ( u_regs._1107_ Y ) ( revision_gate7 A1 ) + USE SIGNAL ;
    - revision_rdata_next7 ( revision_gate7 Y ) ( u_regs.axi_rdata\[7\]$_SDFFE_PP0P_ D ) + USE SIGNAL ;
    - spare_c00_low0 ( spare_c00_tie0 L ) ( spare_c00_sdfhx1_0 CLK ) ( spare_c00_sdfhx1_0 D ) ( spare_c00_sdfhx1_0 SE )
      ( spare_c00_sdfhx1_0 SI ) ( spare_c00_sdfhx1_1 CLK ) ( spare_c00_sdfhx1_1 D ) ( spare_c00_sdfhx1_1 SE )
      ( spare_c00_sdfhx1_1 SI ) + USE SIGNAL ;
    - spare_c00_low1 ( spare_c00_tie1 L ) ( spare_c00_invx1_0 A ) ( spare_c00_invx1_1 A ) ( spare_c00_invx3_0 A )
      ( spare_c00_bufx2_0 A ) ( spare_c00_bufx4_0 A ) ( spare_c00_nand2x1_0 A ) ( spare_c00_nand2x1_0 B )
      ( spare_c00_nand2x1_1 A ) + USE SIGNAL ;
    - spare_c00_low2 ( spare_c00_tie2 L ) ( spare_c00_nand2x1_1 B ) ( spare_c00_nor2x1_0 A ) ( spare_c00_nor2x1_0 B )
      ( spare_c00_aoi21x1_0 A1 ) ( spare_c00_aoi21x1_0 A2 ) ( spare_c00_aoi21x1_0 B ) ( spare_c00_oai21x1_0 A1 )
      ( spare_c00_oai21x1_0 A2 ) + USE SIGNAL ;
    - spare_c00_low3 ( spare_c00_tie3 L ) ( spare_c00_oai21x1_0 B ) ( spare_c00_xor2x1_0 A ) ( spare_c00_xor2x1_0 B )
      ( spare_c00_ao22x1_0 A1 ) ( spare_c00_ao22x1_0 A2 ) ( spare_c00_ao22x1_0 B1 ) ( spare_c00_ao22x1_0 B2 ) + USE SIGNAL ;
    - spare_c01_low0 ( spare_c01_tie0 L ) ( spare_c01_sdfhx1_0 CLK ) ( spare_c01_sdfhx1_0 D ) ( spare_c01_sdfhx1_0 SE )
      ( spare_c01_sdfhx1_0 SI ) ( spare_c01_sdfhx1_1 CLK ) ( spare_c01_sdfhx1_1 D ) ( spare_c01_sdfhx1_1 SE )
      ( spare_c01_sdfhx1_1 SI ) + USE SIGNAL ;
    - spare_c01_low1 ( spare_c01_tie1 L ) ( spare_c01_invx1_0 A ) ( spare_c01_invx1_1 A ) ( spare_c01_invx3_0 A )
      ( spare_c01_bufx2_0 A ) ( spare_c01_bufx4_0 A ) ( spare_c01_nand2x1_0 A ) ( spare_c01_nand2x1_0 B )
      ( spare_c01_nand2x1_1 A ) + USE SIGNAL ;
    - spare_c01_low2 ( spare_c01_tie2 L ) ( spare_c01_nand2x1_1 B ) ( spare_c01_nor2x1_0 A ) ( spare_c01_nor2x1_0 B )
      ( spare_c01_aoi21x1_0 A1 ) ( spare_c01_aoi21x1_0 A2 ) ( spare_c01_aoi21x1_0 B ) ( spare_c01_oai21x1_0 A1 )
      ( spare_c01_oai21x1_0 A2 ) + USE SIGNAL ;
    - spare_c01_low3 ( spare_c01_tie3 L ) ( spare_c01_oai21x1_0 B ) ( spare_c01_xor2x1_0 A ) ( spare_c01_xor2x1_0 B )
      ( spare_c01_ao22x1_0 A1 ) ( spare_c01_ao22x1_0 A2 ) ( spare_c01_ao22x1_0 B1 ) ( spare_c01_ao22x1_0 B2 ) + USE SIGNAL ;
END NETS
END DESIGN
