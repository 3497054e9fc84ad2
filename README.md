# milnthorpe_demod

milnthorpe_demod is a burst QPSK demodulator for one MF-TDMA carrier group of a regenerative satellite payload.
It takes 12-bit complex samples at 72 Msps, brings one carrier to four samples per symbol, stores each burst in a
ping-pong buffer of eight SRAM macros, estimates timing, frequency and phase, and tracks phase while it makes
8-bit soft decisions for the LDPC decoder on a 32-bit AXI4-Stream. It is hardened once in sky130hd at 80 MHz and
placed eight times.

Status: the repository is being built up. Nothing is signed off.
