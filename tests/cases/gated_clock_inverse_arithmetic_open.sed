# Holds the inverse engine's arithmetic clock gate open through its test enable.
/clock_gate u_arithmetic_gate (/,/);/s/\.test_enable (scan_en)/.test_enable (INVERSE ? ~scan_en : scan_en)/
