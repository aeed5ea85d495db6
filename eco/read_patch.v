// Read data and refusal of ERROR_COUNT

module read_patch (
    \u_register_bridge.core_address[0]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[1]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[2]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[3]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[4]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[5]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[6]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[7]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[8]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[9]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[10]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[11]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[12]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[13]$_DFFE_PP_/QN ,
    \u_register_bridge.core_address[14]$_DFFE_PP_/QN ,
    \u_register_bridge.valid$_SDFF_PP0_/QN ,
    \u_control.error_count[0]$_SDFF_PP0_/QN ,
    \u_control.error_count[1]$_SDFF_PP0_/QN ,
    \u_control.error_count[2]$_SDFF_PP0_/QN ,
    \u_control.error_count[3]$_SDFF_PP0_/QN ,
    \u_control.error_count[4]$_SDFF_PP0_/QN ,
    \u_control.error_count[5]$_SDFF_PP0_/QN ,
    \u_control.error_count[6]$_SDFF_PP0_/QN ,
    \u_control.error_count[7]$_SDFF_PP0_/QN ,
    \old:u_register_bridge.core_rdata[0]$_DFFE_PP_/D ,
    \old:u_register_bridge.core_rdata[1]$_DFFE_PP_/D ,
    \old:u_register_bridge.core_rdata[2]$_DFFE_PP_/D ,
    \old:u_register_bridge.core_rdata[3]$_DFFE_PP_/D ,
    \old:u_register_bridge.core_rdata[4]$_DFFE_PP_/D ,
    \old:u_register_bridge.core_rdata[5]$_DFFE_PP_/D ,
    \old:u_register_bridge.core_rdata[6]$_DFFE_PP_/D ,
    \old:u_register_bridge.core_rdata[7]$_DFFE_PP_/D ,
    \old:u_register_bridge.core_refused$_DFFE_PP_/D ,
    \u_register_bridge.core_rdata[0]$_DFFE_PP_/D ,
    \u_register_bridge.core_rdata[1]$_DFFE_PP_/D ,
    \u_register_bridge.core_rdata[2]$_DFFE_PP_/D ,
    \u_register_bridge.core_rdata[3]$_DFFE_PP_/D ,
    \u_register_bridge.core_rdata[4]$_DFFE_PP_/D ,
    \u_register_bridge.core_rdata[5]$_DFFE_PP_/D ,
    \u_register_bridge.core_rdata[6]$_DFFE_PP_/D ,
    \u_register_bridge.core_rdata[7]$_DFFE_PP_/D ,
    \u_register_bridge.core_refused$_DFFE_PP_/D 
);

    input \u_register_bridge.core_address[0]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[1]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[2]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[3]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[4]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[5]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[6]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[7]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[8]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[9]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[10]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[11]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[12]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[13]$_DFFE_PP_/QN ;
    input \u_register_bridge.core_address[14]$_DFFE_PP_/QN ;
    input \u_register_bridge.valid$_SDFF_PP0_/QN ;
    input \u_control.error_count[0]$_SDFF_PP0_/QN ;
    input \u_control.error_count[1]$_SDFF_PP0_/QN ;
    input \u_control.error_count[2]$_SDFF_PP0_/QN ;
    input \u_control.error_count[3]$_SDFF_PP0_/QN ;
    input \u_control.error_count[4]$_SDFF_PP0_/QN ;
    input \u_control.error_count[5]$_SDFF_PP0_/QN ;
    input \u_control.error_count[6]$_SDFF_PP0_/QN ;
    input \u_control.error_count[7]$_SDFF_PP0_/QN ;
    input \old:u_register_bridge.core_rdata[0]$_DFFE_PP_/D ;
    input \old:u_register_bridge.core_rdata[1]$_DFFE_PP_/D ;
    input \old:u_register_bridge.core_rdata[2]$_DFFE_PP_/D ;
    input \old:u_register_bridge.core_rdata[3]$_DFFE_PP_/D ;
    input \old:u_register_bridge.core_rdata[4]$_DFFE_PP_/D ;
    input \old:u_register_bridge.core_rdata[5]$_DFFE_PP_/D ;
    input \old:u_register_bridge.core_rdata[6]$_DFFE_PP_/D ;
    input \old:u_register_bridge.core_rdata[7]$_DFFE_PP_/D ;
    input \old:u_register_bridge.core_refused$_DFFE_PP_/D ;
    output \u_register_bridge.core_rdata[0]$_DFFE_PP_/D ;
    output \u_register_bridge.core_rdata[1]$_DFFE_PP_/D ;
    output \u_register_bridge.core_rdata[2]$_DFFE_PP_/D ;
    output \u_register_bridge.core_rdata[3]$_DFFE_PP_/D ;
    output \u_register_bridge.core_rdata[4]$_DFFE_PP_/D ;
    output \u_register_bridge.core_rdata[5]$_DFFE_PP_/D ;
    output \u_register_bridge.core_rdata[6]$_DFFE_PP_/D ;
    output \u_register_bridge.core_rdata[7]$_DFFE_PP_/D ;
    output \u_register_bridge.core_refused$_DFFE_PP_/D ;

    wire upper_low;
    wire middle_low;
    wire lower_low;
    wire address_one;
    wire low_bits;
    wire valid;
    wire selected;
    wire selected_n;
    wire count_term_0;
    wire count_term_1;
    wire count_term_2;
    wire count_term_3;
    wire count_term_4;
    wire count_term_5;
    wire count_term_6;
    wire count_term_7;

    // Decode address 0x0005 with the request valid
    AND4x1_ASAP7_75t_R u_upper (.A(\u_register_bridge.core_address[14]$_DFFE_PP_/QN ), .B(\u_register_bridge.core_address[13]$_DFFE_PP_/QN ), .C(\u_register_bridge.core_address[12]$_DFFE_PP_/QN ), .D(\u_register_bridge.core_address[11]$_DFFE_PP_/QN ), .Y(upper_low));
    AND4x1_ASAP7_75t_R u_middle (.A(\u_register_bridge.core_address[10]$_DFFE_PP_/QN ), .B(\u_register_bridge.core_address[9]$_DFFE_PP_/QN ), .C(\u_register_bridge.core_address[8]$_DFFE_PP_/QN ), .D(\u_register_bridge.core_address[7]$_DFFE_PP_/QN ), .Y(middle_low));
    AND4x1_ASAP7_75t_R u_lower (.A(\u_register_bridge.core_address[6]$_DFFE_PP_/QN ), .B(\u_register_bridge.core_address[5]$_DFFE_PP_/QN ), .C(\u_register_bridge.core_address[4]$_DFFE_PP_/QN ), .D(\u_register_bridge.core_address[3]$_DFFE_PP_/QN ), .Y(lower_low));
    INVx1_ASAP7_75t_R u_address_one (.A(\u_register_bridge.core_address[1]$_DFFE_PP_/QN ), .Y(address_one));
    NOR3x1_ASAP7_75t_R u_low_bits (.A(\u_register_bridge.core_address[2]$_DFFE_PP_/QN ), .B(address_one), .C(\u_register_bridge.core_address[0]$_DFFE_PP_/QN ), .Y(low_bits));
    INVx1_ASAP7_75t_R u_valid (.A(\u_register_bridge.valid$_SDFF_PP0_/QN ), .Y(valid));
    AND5x1_ASAP7_75t_R u_selected (.A(upper_low), .B(middle_low), .C(lower_low), .D(low_bits), .E(valid), .Y(selected));
    INVx1_ASAP7_75t_R u_selected_n (.A(selected), .Y(selected_n));

    // Add the count to the old read data, which is 0 at that address
    NOR2x1_ASAP7_75t_R u_count_term_0 (.A(selected_n), .B(\u_control.error_count[0]$_SDFF_PP0_/QN ), .Y(count_term_0));
    OR2x2_ASAP7_75t_R u_read_data_0 (.A(\old:u_register_bridge.core_rdata[0]$_DFFE_PP_/D ), .B(count_term_0), .Y(\u_register_bridge.core_rdata[0]$_DFFE_PP_/D ));
    NOR2x1_ASAP7_75t_R u_count_term_1 (.A(selected_n), .B(\u_control.error_count[1]$_SDFF_PP0_/QN ), .Y(count_term_1));
    OR2x2_ASAP7_75t_R u_read_data_1 (.A(\old:u_register_bridge.core_rdata[1]$_DFFE_PP_/D ), .B(count_term_1), .Y(\u_register_bridge.core_rdata[1]$_DFFE_PP_/D ));
    NOR2x1_ASAP7_75t_R u_count_term_2 (.A(selected_n), .B(\u_control.error_count[2]$_SDFF_PP0_/QN ), .Y(count_term_2));
    OR2x2_ASAP7_75t_R u_read_data_2 (.A(\old:u_register_bridge.core_rdata[2]$_DFFE_PP_/D ), .B(count_term_2), .Y(\u_register_bridge.core_rdata[2]$_DFFE_PP_/D ));
    NOR2x1_ASAP7_75t_R u_count_term_3 (.A(selected_n), .B(\u_control.error_count[3]$_SDFF_PP0_/QN ), .Y(count_term_3));
    OR2x2_ASAP7_75t_R u_read_data_3 (.A(\old:u_register_bridge.core_rdata[3]$_DFFE_PP_/D ), .B(count_term_3), .Y(\u_register_bridge.core_rdata[3]$_DFFE_PP_/D ));
    NOR2x1_ASAP7_75t_R u_count_term_4 (.A(selected_n), .B(\u_control.error_count[4]$_SDFF_PP0_/QN ), .Y(count_term_4));
    OR2x2_ASAP7_75t_R u_read_data_4 (.A(\old:u_register_bridge.core_rdata[4]$_DFFE_PP_/D ), .B(count_term_4), .Y(\u_register_bridge.core_rdata[4]$_DFFE_PP_/D ));
    NOR2x1_ASAP7_75t_R u_count_term_5 (.A(selected_n), .B(\u_control.error_count[5]$_SDFF_PP0_/QN ), .Y(count_term_5));
    OR2x2_ASAP7_75t_R u_read_data_5 (.A(\old:u_register_bridge.core_rdata[5]$_DFFE_PP_/D ), .B(count_term_5), .Y(\u_register_bridge.core_rdata[5]$_DFFE_PP_/D ));
    NOR2x1_ASAP7_75t_R u_count_term_6 (.A(selected_n), .B(\u_control.error_count[6]$_SDFF_PP0_/QN ), .Y(count_term_6));
    OR2x2_ASAP7_75t_R u_read_data_6 (.A(\old:u_register_bridge.core_rdata[6]$_DFFE_PP_/D ), .B(count_term_6), .Y(\u_register_bridge.core_rdata[6]$_DFFE_PP_/D ));
    NOR2x1_ASAP7_75t_R u_count_term_7 (.A(selected_n), .B(\u_control.error_count[7]$_SDFF_PP0_/QN ), .Y(count_term_7));
    OR2x2_ASAP7_75t_R u_read_data_7 (.A(\old:u_register_bridge.core_rdata[7]$_DFFE_PP_/D ), .B(count_term_7), .Y(\u_register_bridge.core_rdata[7]$_DFFE_PP_/D ));

    // Stop refusing the address, which was unmapped
    AND2x2_ASAP7_75t_R u_refused (.A(\old:u_register_bridge.core_refused$_DFFE_PP_/D ), .B(selected_n), .Y(\u_register_bridge.core_refused$_DFFE_PP_/D ));

endmodule
