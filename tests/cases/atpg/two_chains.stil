STIL 1.0;
Header { Title "two chains"; Source "tests/cases/atpg/two_chains.v"; }
Signals { "core_clk" In; "spi_sclk" In; "rst_n" In; "test_mode" In; "scan_en" In; "spi_cs_n" In; "local_rx_frame" In; "link0_rx_data[0]" In; "link0_rx_data[1]" In; "local_tx_frame" Out; "link0_tx_data[0]" Out; "link0_tx_data[1]" Out; }
SignalGroups { "_pi" = '"core_clk" + "spi_sclk" + "rst_n" + "test_mode" + "scan_en" + "spi_cs_n" + "local_rx_frame" + "link0_rx_data[0]" + "link0_rx_data[1]"'; "_po" = '"local_tx_frame" + "link0_tx_data[0]" + "link0_tx_data[1]"'; }
ScanStructures {
ScanChain "0" { ScanLength 3; ScanIn "link0_rx_data[0]"; ScanOut "link0_tx_data[0]"; ScanCells "core.state[0]$_DFF_PN0_" "core.state[1]$_DFF_PN0_" "core.state[2]$_DFF_PN0_"; }
ScanChain "1" { ScanLength 1; ScanIn "link0_rx_data[1]"; ScanOut "link0_tx_data[1]"; ScanCells "spi.state[0]$_DFF_PN0_" "spi.state[1]$_DFF_PN0_"; }
}
Pattern "fowey" {
Ann {* pattern 0 chain_test *}
Call "load_unload" { "0" = 011; "1" = 1; }
Ann {* pattern 1 chain_test *}
Call "load_unload" { "0" = 100; "1" = 0; "so0" = LHH; "so1" = H; }
Ann {* pattern 2 capture core_clk *}
Call "load_unload" { "0" = 011; "1" = 0; "so0" = HLL; "so1" = L; }
Call "capture_core_clk" { "_pi" = 111101100; "_po" = HLX; }
Ann {* pattern 3 capture spi_sclk *}
Call "load_unload" { "0" = 000; "1" = 0; "so0" = HHH; "so1" = L; }
Call "capture_spi_sclk" { "_pi" = 111101100; "_po" = LLL; }
Ann {* pattern 4 reset *}
Call "load_unload" { "0" = 111; "1" = 1; "so0" = LLL; "so1" = H; }
Call "reset_pulse" { "_pi" = 110101000; }
Call "load_unload" { "so0" = LLL; "so1" = L; }
}
